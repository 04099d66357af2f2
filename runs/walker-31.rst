walker-31, bank-22 and bank-22f: every level built again by make from an empty build folder
==========================================================================================

This machine's build folder was lost, with every database, extraction and
signoff run of walker-30, top-30, top-30f, bank-21 and bank-21f in it. The
levels were built again by make from an empty build folder at commit
467664e, on their pinned thread counts (walker 8, bank 6):

* walker-31: ``make walker-eco5``, stopped once the routed stage had
  finished (``build/cls_walker/final.done``), before its first ECO pass;
* bank-22: ``make bank-eco``, side by side with the walker;
* bank-22f: ``make REVISION=final bank-eco``, started after bank-22;
* top-31: ``make top-place -o build/cls_walker_eco5/eco.done``, the base
  top through placement on walker-31's routed views and bank-22's, as
  top-28 was laid out on walker-27's routed views.

Reproduction
------------

walker-31's inputs are walker-27's. Each stage reproduced walker-27's
figures (``runs/walker-27.rst``), read from the flow's reports and logs:

=============================== ====================== ======================
Stage                           walker-31              walker-27
=============================== ====================== ======================
Detailed placement              +14.74 ps, TNS 0       +14.7 ps, TNS 0
Clock tree                      SRAM clocks 358.9 to   the same; 203 buffers
                                374.7 ps against a
                                register mean of
                                375.5 ps; 203 buffers
                                on early port
                                registers
Global route, after its repair  -91.20 ps, TNS         -91.2 ps, TNS -1,005
                                -1,005.45 ps; overflow ps; overflow 677
                                M5 504, M3 122         (M5 504, M3 122)
Detailed route                  clean after 19 rounds  clean after 19 rounds
                                (1 h 38 min on a
                                shared machine)
Flow's final report             -77.29 ps at SS, TNS   -77.3 ps, TNS -1,218
                                -1,217.71 ps           ps
=============================== ====================== ======================

bank-22's ECO pass ends at +13.84 ps of setup in the flow's own final
report; bank-21's signoff read +13.8 ps. Its router took 2 h 05 min to a
clean route beside the walker's.

What was not run
----------------

The walker's five ECO passes were not started: the first takes about two
and a quarter hours (extraction, the ECO session and a fresh route of
every net, walker-27 and walker-28), more than remained of the working
time, and a stage that is stopped starts again from its beginning. The
passes' lists (``flow/cls_walker/eco_vt.list``, ``eco_moves.list``) name
instances that the third pass created; since every stage so far repeats
walker-27 exactly, the passes are expected to repeat walker-28 to
walker-30, and the fourth pass's own check (FLW 1106) stops it if a listed
instance is missing.

top-31
------

top-31, the base top on walker-31's routed views and bank-22's, reads
-44.85 ps at SS after detailed placement, TNS -1,361 ps, 99,217 um2 in
the die (top-28, on walker-27's routed views at commit dcd3214: -44.1 ps,
TNS -1,366 ps). Its synthesis, floorplan and placement took 15 minutes.
Its tree balances the partitions' registers from their final clock
figures (``build/cls_walker/clock_figures.txt``), which come from the
walker's last ECO pass, so it was not taken further.

Status at the end of this record
--------------------------------

* walker-31: routed and finished; no ECO pass and no signoff run.
* bank-22: ECO pass done. Its whole signoff run (``make signoff-bank``,
  4 threads) ends SIGNOFF PASS cls_bank, 28 passed, with bank-21's
  figures: setup +13.8 ps at SS, hold +9.8 ps at FF, IR 0.83%; the
  project's layout check passes 28 of 28. Its scan flush and clock report
  were running when this record ended.
* bank-22f: through its clock tree, and in detailed routing when this
  record ended.
* top-31: placed. The final top was not started, since it reads
  bank-22f's views.
