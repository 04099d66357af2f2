bank-19 and bank-19f: the ECO's clock passes
=============================================

bank-19 is bank-18's routed database (and bank-19f bank-18f's) with the
timing ECO run again, now with three passes on the clock and one on slew
that bank-18's signoff run called for (``runs/bank-18.rst``):

* **Ungated tree balance** (``ECO_UNGATED_BALANCE``,
  ``flow/scripts/ungated_balance.tcl``, shared with the tree stage). On
  signoff's extraction of bank-18 the ungated register tree's leaf nets
  came 27 to 45 ps after the mean of all registers at SS, and its late
  port registers with them, since the tree builder put a chain of seven
  delay buffers ahead of the register tree's root on its own estimate.
  The ECO takes buffers out of that chain while the ungated registers lie
  more than 15 ps after the mean and each one taken out brings them
  nearer. The final bank's chain had SRAM and register loads on its last
  two nets, where the tree stage's version stops; in the ECO the root
  moves up past such a buffer, which keeps its other loads.
* **Clock-net split** (``ECO_CLOCK_SLEW_LIMIT`` = 62 ps at SS,
  ``flow/scripts/clock_slew.tcl``). bank-18's 16 clock pins over 60 ps at
  TT were all on one leaf net of the stage-5 probe gate, a BUFx8 driving
  16 registers spread over 41 x 34 um (90.4 ps at SS, 83.4 at TT). Each
  clock net with a pin over the limit is split: its sinks form two groups
  by location, and the far group gets a copy of the driver with the same
  inputs, at the group's centre, so both groups keep their depth in the
  tree. 62 ps at SS was chosen from bank-18's own figures (SS 8 to 18%
  above TT).
* **Late port registers** (``ECO_PORT_LATE`` = 30 ps,
  ``flow/scripts/port_late.tcl``) move to the nearest leaf net of their
  branch within 40 um whose registers arrive at least 10 ps inside that
  limit.
* **Slew margin**: the slew repair works to 10% under the limit, and sees
  ``scan_en`` free of its case analysis (the repair had left that net, and
  bank-18f's clock gates' SE pins read 0.322 ns against 0.32).

Two faults of the new passes were found and fixed before these runs: they
first estimated the parasitics of the changed nets and read the extraction
again for the rest, which stopped the repair after them (EST-0104 in one
bank, GRT-0703 in the other); they now read the extraction only. And
bank-19's router stopped three times on a pin without an access point
(DRT-1231), each time on another pin of one dense patch of ``g_way[3]``
compare registers and hold cells; rerouting the failing pin's net alone did
not help, so a retry now also reroutes every net of the cells within 2 um
of that pin's cell (247 nets), and that attempt routed clean.

ECO figures
-----------

=============================== ====================== ======================
Pass                            bank-19                bank-19f
=============================== ====================== ======================
Delay buffers out (ungated)     2 (-10.0 ps left)      1 (+16.4 ps left)
Clock nets split                1 (90.4 ps)            5 (66.8 to 93.5 ps)
Early port registers delayed    2 buffers              2 buffers
Late port registers moved       1 (25 left >30 ps)     0 (4 left >30 ps)
Slew repair                     13 buffers, 6 resized  6 buffers, 8 resized
Hold cells                      8                      12
Cells added or changed          193                    277
Nets routed again               651 (2nd attempt)      496
=============================== ====================== ======================

Signoff: SIGNOFF PASS
---------------------

bank-19's whole signoff run (``signoff run signoff/cls_bank.toml -j 3
--record``, on commit 5daaeb1) ended **SIGNOFF PASS cls_bank**: 26 groups
passed, and lock, frozen, antenna, rebuilt, levels, goals, faults and record
had nothing to judge. The lock group is not applicable in a checkout with no
locked limits beside it; run on its own in the project's checkout it
passed (2 of 2). The run wrote its 22 figures to ``runs/signoff.csv``.

================================ =========================================
Item                             bank-19
================================ =========================================
Setup, func (ps)                 +3.5 SS, +149.7 TT, +223.9 FF
Hold, func (ps)                  +34.6 SS, +24.0 TT, +10.0 FF
Worst setup path                 ``u_config.refused`` to row 1's SRAM address
Port skew (of 607 registers)     31.4 ps SS, 26.8 TT, 23.9 FF (limit 41.65)
Clock-pin slew at TT             50.7 ps (limit 60)
Data slew                        0.310 ns SS (limit 0.32), 0 pins over
IR drop                          0.80% VDD, 0.77% VSS (limit 1.0%)
DRC, LVS, routing                clean (0 deck violations, 0 shorts, 0 opens)
Placed cells, cell area          27,212, 4,561.8 um2 (+14 cells on bank-18)
Function                         bench 15 of 15, lines 100%, branches 98.6%,
                                 mutants 29 of 30 and 20 of 20
Power (TT, workload)             52.9 mW, 50.5 mW of it in the SRAMs
================================ =========================================

The project's layout check, scan flush and clock report, the other steps
of ``make signoff``'s bank part, were run on the same database by hand with
the same commands (``scripts/signoff_step.sh``): the layout check passed 28
of 28, the scan flush 23 chains of 266 to 267 flops, and the clock report 6
of 8, failing, as in every run so far, on its register spread item (all
registers' skew, 94.9 ps at SS and 64.2 ps at FF, against 41.65 ps;
bank-19f's reads 145.1 ps and 84.6 ps); the specification's limit is on port
registers, which signoff's port skew item judges).

Repeated run
------------

bank-19's whole signoff run was repeated on the same database with commit
5bb11de's configuration (``signoff run signoff/cls_bank.toml -j 4``), after
the flow's shared scripts had gained the walker's new passes, which the
bank does not set: **SIGNOFF PASS cls_bank**, 27 groups passed, among them
the record group, which read the run against ``runs/signoff.csv`` (24 of 24
items passed).
