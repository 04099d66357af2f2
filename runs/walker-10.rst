walker-10: the walker's clock tree and global route
===================================================

walker-10 places the walker with the south banks' pin bands run down past
the register file tier, builds its tree without the tree builder's
double-spacing rule on the clock nets, and takes it to global routing. It
is the first walker to reach the detailed router.

Placement and tree
------------------

Placed, the walker reads -0.78 ps and TNS -1.77 ps at SS. The tree and its
repair then give:

::

   before repair    worst slack max -192.49 (g_slot[62].u_slot.u_gate_best.u_icg/ENA)
                    worst slack min -109.53 (g_port[0].u_port.u_desc.u_macro/wd_in)
   after repair     worst slack max -89.35   tns max -16445.26   worst slack min 2.14
   [INFO RSZ-0032] Inserted 4237 hold buffers.

Read on the tree before repair at SS, the free registers arrive at 400 to
450 ps and those behind the 349 clock gates at 325 to 450 ps, while the
gates' own clock pins arrive at 190 to 310 ps. A slot's best-rule gate
therefore sees its clock about 90 ps before its registers, and its enable,
which compares the response's rule with the slot's best, is 700 ps of
logic from the receipt registers. The descriptor SRAMs' clock buffers are
driven over long wires from the register tree and reach the SRAMs 150 ps
after the registers that write them at FF (169 ps in the BUFx16f alone),
which with the SRAMs' 50 ps hold time makes their write data the worst hold
paths. The hold cells go to:

============================= ======
Endpoint                      Cells
============================= ======
Scan inputs (QN to SI links)  1,962
Descriptor SRAM write data    866
Other logic inputs            946
Register data inputs          338
Register file write data      124
============================= ======

A trial that delayed each early gate's clock to its group's target moved the
hold total from -85.9 to -75.2 ns and left the gates' enables failing, so it
was not taken into the flow. Nor was a trial with ``-balance_levels``, which
gave the same tree.

Global route
------------

The global route after the tree ends with 887 cells of overflow after ten
rounds of rip-up, 614 of them on M5, in the channels at the descriptor SRAMs'
pin edges and at the west edge above the register files:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              418103        254385           60.84%             3 /  0 / 9
   M3              580670        445910           76.79%             0 /  6 / 153
   M4              447006        271344           60.70%             4 /  1 / 50
   M5              501705        271100           54.04%             0 /  5 / 614
   M6              383476        180445           47.06%             6 /  1 / 61
   Total          2330960       1423184           61.06%            13 / 13 / 887

Two flow traps followed. The repair after the global route ended in a
detailed placement that found no site within 27 um for three cells beside
the configuration registers (DPL-0036), so the walker skips that repair. The
flow's incremental global routes carry no ``-allow_congestion`` and stopped
on the overflow (GRT-0116); ``flow/scripts/grt_allow_congestion.tcl`` passes
it on, and leaves out the incremental pair around power recovery, which
changes nothing here and otherwise left no routes for the parasitics
(EST-0005).

With these the detailed router started, and its first pass stood at 30,230
violations at 60% when walker-10 was stopped: walker-11, with the pins
facing the banks' pins, had by then reached the same stage of its tree.
walker-10 was not routed.
