walker-27: corrected wire capacitance from placement on
=======================================================

walker-27 is the walker built by ``make walker-final`` and then ``make
walker-eco2`` from an empty build folder at commit 441496c, 8 threads. It
differs from walker-20 and walker-22 in one setting: every stage that
loads the design, from the floorplan on, reads each layer's and wire's
capacitance at 1.19 times the platform's (``LAYER_PARASITICS_FILE`` =
``flow/cls_walker/layer_rc.tcl``, ``CLS_WIRE_CAP_SCALE``), where walker-26
had scaled only the global route's estimate (``runs/walker-26.rst``).

Stages
------

=============================== =============================================
Stage                           walker-27
=============================== =============================================
Placement (34 min global)       +14.7 ps after detailed placement, TNS 0,
                                hold -11.1 ps before repair; 7,486 um2 of
                                standard cells
Clock tree (12 min)             -31.6 ps after the tree's repair (77
                                endpoints, worst at ``g_slot[29]``'s
                                ``u_gate_best`` enable); SRAM clocks 358.9 to
                                374.7 ps against a register mean of
                                375.5 ps; 203 buffers on early port
                                registers
Global route (28 min)           overflow 677 (M5 504, M3 122); -104.9 ps
                                before the repair (234 endpoints), -91.3 ps
                                after it, TNS -1,005 ps; hold -20.3 ps at a
                                descriptor SRAM's write data
Detailed route (60 min, 12 GB)  clean after 19 rounds
Flow's final report             -77.3 ps at SS, TNS -1,218 ps, 63
                                endpoints; hold +0.3 ps; 128 slew pins
=============================== =============================================

walker-22's route, on the platform's capacitance, read -5.2 ps at its
global route and -76.3 ps routed. walker-27's global route read -91.2 ps
and its routed walker -77.3 ps: the estimate now lies near the routed
figure, from the other side, but the routed walker is no faster. The
repairs of placement and the tree, which now see the larger wire loads,
did not shorten the paths that miss.

The worst path after the global route's repair
----------------------------------------------

Read on the global route's database with the global route's parasitics
(a probe session, not a flow stage): ``rsp_data[63]`` into the clock gate
of port 2's receipt registers for bank 0
(``g_receipt[2].g_bank[0].u_gate_receipt``), -91.2 ps.

* The input budget of 250 ps counts from the register that
  ``at_mean_arrival`` chose, ``u_config.g_best[17].best[15]``, clocked at
  425.0 ps; the port's own wire to its input buffer, 33.5 fF, takes
  86.9 ps.
* Seven gates follow, and the last, an OAI21x1 (the largest OAI21 that the
  don't-use list leaves), drives 17.4 fF to the gate's enable at 191 ps of
  slew, for 89.2 ps of library setup at the enable.
* The clock gate is clocked at 241.2 ps, 184 ps before the register that
  the budget counts from.

The clock gate stands near the root of its own branch, so its enable has
184 ps less than a register's data would. On the tree stage's estimate
the gate's clock pin reads 261.3 ps and its 52 receipt registers 365.4 to
410.3 ps, against a mean of all registers of 399.1 ps: about 100 ps of
the branch lies below the gate. The far-slot paths of walker-25
(``g_receipt[*].g_bank[*].match`` into ``g_slot[60]``'s state) were
repaired to +89.5 ps by the same repair on this placement.

ECO passes
----------

The first pass (``make walker-eco2``, from this routed database) was
started twice. The first start's OpenROAD session was stopped by the
kernel when the machine ran out of memory (21 GB for the ECO, beside two
tops' routes and the banks' signoff runs). The second ran with the
machine's other work held back; its session grew to 30 GB in the late
port register pass, which tried a delay buffer bypass for each late
receipt register in turn (26 left more than 30 ps late).

=============================== =============================================
Step                            walker-27, first ECO pass
=============================== =============================================
Setup on signoff's extraction   -83.0 ps before the repair (91 endpoints),
                                -80.4 ps after it (275 cells resized, 1
                                buffer, 2 clones); RSZ-0075: no buffered net could be
                                made for ``input1037`` (``rsp_data[63]``'s
                                input buffer) and two of its loads' drivers
Hold                            497 endpoints, repaired to -2.0 ps at
                                ``u_config.g_best[33].best[0]``'s scan input
Fresh global route's repair     -127.3 ps after the repair (144 endpoints
                                before it), at the same clock gate enable;
                                overflow 904
Detailed route (53 min)         clean
Flow's final report             -77.7 ps at SS, TNS -589 ps, 35 endpoints;
                                hold -2.0 ps on 5; 42 slew pins
=============================== =============================================

The first pass halved the walker's TNS and left its worst path where it
was; it has no signoff run. The second pass was starting (signoff's
extraction of the first) when the work of this record ended. The receipt clock gate's enable, fed from an
input port and clocked near the root of its branch, does not close by
repair: the next walker run has to change the gate's clock arrival or the
placement of its enable logic.
