walker-28: clock gates moved below their branch's buffers
=========================================================

walker-28 is walker-27's second ECO pass (``make walker-eco2`` at commit
99d1f35, 8 threads), from the first pass's routed database and signoff's
extraction of it. It differs from the second pass that walker-25 ran in
one step, ``ECO_GATE_LATE`` (``flow/scripts/gate_late.tcl``), which moves
clock gates whose enables miss down their own clock branch. The ECO keys
of walker-27's first pass and of the banks' ECOs were made current by
hand, since the change to ``eco_timing.tcl`` only sources the new step
where a level sets ``ECO_GATE_LATE``, and none of those do.

Why
---

On signoff's extraction of walker-27's first pass (a probe session on its
``6_final.odb`` with ``so_walker_eco``'s SS parasitics), 35 endpoints
missed setup, 24 of them clock gate enables:

* port 2's receipt gate for bank 0, -77.7 ps from ``rsp_data[63]``: the
  gate was clocked at 276.5 ps and its 52 registers at 408 to 435 ps,
  behind two levels of BUFx8 and the port-skew BUFx4s;
* 20 slots' best-rule gates, down to -51.5 ps (slot 20: gate at 338.7 ps,
  its 17 registers at 431 to 438 ps behind two levels of BUFx8);
* the rest: slot state and step registers (to -25.4 ps), two descriptor
  SRAM address pins and two threshold registers (to -2.7 ps).

The tree stage builds each gated net's own tree below its gate, so a gate
stands one or two buffer levels above its registers, and its enable is
checked that much earlier than a register's data would be. The enable of
port 2's receipt gate was driven by an OAI21x1 over 19.2 fF of wire at
205.6 ps of slew, for 91.2 ps of library setup.

The step
--------

For each gate whose enable has under 25 ps of setup slack at SS:

1. the gate and the one buffer below it trade places: the buffer is driven
   by the gate's old clock net and drives the gate, and the gate, sized to
   ICGx4, drives the buffer's old net from the buffer's old place;
2. where the gate then drives only buffers with 24 registers or fewer in
   all, the registers move onto the gate's net, one of the buffers moves
   ahead of the gate, and the rest and the tree's load cells go;
3. an enable with more than 80 ps of slew gets a BUFx4f at its driver.

Each register keeps the same number of stages between the clock root and
its pin; the gate's clock pin comes one or two buffers later. FLW 1080 and
1081 were seen to stop the step on a gate cell and an enable buffer that do
not exist.

Results
-------

Figures are the flow's own unless marked.

=============================== =============================================
Step                            walker-28
=============================== =============================================
ECO session on signoff's        -81.0 ps before (TNS -602 ps); 82 gate
extraction (45 min, up to 45 GB enables under 25 ps: 82 gates swapped, 70
of memory)                      moved down to their registers, 29 enables
                                buffered; sizing-only setup repair (29
                                cells, 10 pin swaps); 73 hold buffers; -30.8
                                ps after (TNS -257 ps), with the changed
                                nets' parasitics missing in that session;
                                606 cells added or changed (218 added)
Fresh global route (15 min)     -94.5 ps before its repair (201 endpoints),
                                -61.2 ps after (TNS -320 ps); overflow 924
                                (M5 702); walker-27's first pass: -127.3 ps
                                after repair, overflow 904
Detailed route (39 min, 12 GB)  clean after 14 rounds
Flow's final report             -44.3 ps at SS, TNS -145 ps; hold +0.17 ps;
                                max slew slack -19.2 ps; walker-27's first
                                pass: -77.7 ps, TNS -589 ps
=============================== =============================================

The worst path after the route
------------------------------

``g_receipt[2].g_bank[1].match[7]`` into slot 23's best-rule gate enable,
-44.3 ps. The gate is now an ICGx4 clocked below the leaf buffer and a
delay buffer, and its enable comes through the new BUFx4f at 27.9 ps of
slew. What is left is the data side:

* the match register's QN drives 11 loads (22.4 fF) with 108.6 ps of slew
  and 111.2 ps of clock-to-output;
* two hold buffers follow in series before the compare chain:
  ``hold21695`` (BUFx2, 97.6 ps, 5 loads, 110.1 ps of slew) and
  ``hold21229`` (BUFx4, 39.2 ps);
* the priority compare is seven cells of MAJ, OR and AO logic (about
  380 ps).

The hold buffers sit on the match register's shared fan-out, where they
delay the setup path into the gate enable as well as the short paths
into the slots' best-rule registers that they were added for (the
worst hold path of the report runs from another match register into
``g_slot[61].u_slot.best[10]``, +0.17 ps). The next pass should put a
hold delay in front of each short-path endpoint, as the ECO already does
for endpoints that hold repair leaves (FLW 981), and take the shared ones
out of the match registers' fan-out.

Signoff
-------

``make signoff-walker`` on walker-28's final views (signoff 1.6d, 4
threads, 66 min): **SIGNOFF FAIL cls_walker**, 24 groups passed, slack
and clocks failed, electrical and record open.

* Setup at SS: -44.3 ps on 6 of 19,664 endpoints (TNS -132.6 ps), the
  path above; four of the six are slot best-rule gate enables (slots 23,
  2, 20 and 52, down to -11.0 ps), one is ``g_slot[30].u_slot.step[1]``
  (-7.4 ps). Slot 2's path carries three hold buffers in series on the
  receipt match register's fan-out. TT and FF met (+121.7 and
  +176.7 ps). walker-25: -51.9 ps on 71 endpoints.
* Hold: +1.2 ps at FF, +8.0 ps at SS; met (walker-25: -1.6 ps on one
  endpoint).
* Port skew: 40.6 ps at SS of 41.65 (``g_receipt[1].g_bank[1].payload[2]``,
  late), 30.4 ps at TT, 29.1 ps at FF; met (walker-25: 71.5 ps on 19
  registers).
* Clock-pin slew at TT: 89 of 8,962 pins over 60 ps, worst 81.4 ps at
  ``u_config.g_word[7].word[27]``. A probe on the final database with
  signoff's TT extraction (``get_property slew_max`` on every register
  clock pin) put 85 of them under seven slot best-rule gates that the
  pass had moved down to drive their registers directly (ICGx4, 6 to 16
  pins over, 70 to 72 ps), 3 on a split leaf net of
  ``u_config.g_word[7]`` and 1 on a leaf net of ``u_config.g_best[19]``.
  The step moved the gates after the clock-net split (``clock_slew.tcl``)
  had run, so the split never saw them.
* Slew: 9 pins over 0.32 ns at SS (worst 0.339 ns at ``scan_out[16]``),
  2 at TT and 5 at FF (0.327 ns at ``_41750_/B1``).
* IR drop 0.48%, power 98.9 mW, DRC, LVS, routing, equivalence, bench,
  coverage (100% and 100%) and mutants pass.
* The project's own checks: scan flush passes (31 chains of 289 to 290).
  The layout check fails 1 of 37 items, no SLVT cell in the clock
  network: 15 of its 2,590 cells are SLVT (``clkbuf_0_clk``, a BUFx8, and
  leaf and branch buffers such as ``clkbuf_2_0_0_clk``). A probe of the
  databases finds four of the five that the check names already SLVT in
  walker-27's tree stage (``4_cts.odb``), so the tree stage's repair put
  them there, not an ECO. The clock report fails its register spread
  items (150.3 ps at WC and 103.0 ps at BC against 41.65), as in every
  run of every level.

The pending rows for the walker's hold and port skew were taken out, and
those for setup and slew carry these figures, with a new one for
clock-pin slew. The third ECO pass (walker-29) repairs these on this
run's extraction.
