release-1: make signoff from a clean checkout
=============================================

release-1 is ``make signoff -j3`` on a fresh clone of commit 176d0c1, with
an empty build folder of its own, so every level was synthesized, placed,
built, routed and finished again before signoff and the project's own
checks ran on it. The bank and the walker were built side by side on their
pinned thread counts (6 and 8), and the top on 8 once both were routed.
Commit 176d0c1 holds the RTL and flow of bank-14, walker-15 and top-15.

Reproduction
------------

The bank and the walker came out the same as bank-14 and walker-15: their
final netlists are identical, byte for byte, and so are the bank's signoff
figures (setup -20.977 ps, hold -11.709 ps, cell area 4,718.9 um2, wire
length 278,390 um, power 53.076 mW). The walker's router took the same 33
rounds to a clean route.

The top did not repeat top-15 exactly. Its synthesis, floorplan, global
placement and the repair after it are the same databases as top-15's, byte
for byte, but the detailed placer's last step mirrored 5,259 cells where
top-15's mirrored 5,260:

::

   < [INFO DPL-0020] Mirrored 5259 instances
   > [INFO DPL-0020] Mirrored 5260 instances

From there the runs differ, and the router, stopped after its sixth round,
left 259 violations against top-15's 260.

Verdicts
--------

========================= ==============================================================
Part                      Verdict
========================= ==============================================================
signoff_cls_bank          SIGNOFF OPEN: 23 passed; open: ir, slack, clocks, electrical
check_layout_cls_bank     28 of 28
scan_flush_cls_bank       23 chains of 266 to 267 flops
clock_report_cls_bank     6 of 8; register spread and port skew over 41.65 ps
signoff_cls_walker        SIGNOFF OPEN: 22 passed; open: ir, slack, clocks, electrical,
                          record
check_layout_cls_walker   37 of 37
scan_flush_cls_walker     31 chains of 289 to 290 flops
clock_report_cls_walker   6 of 8; register spread and port skew over 41.65 ps
========================= ==============================================================

SIGNOFF OPEN means that every failing item stands on the pending list; the
lock check was not applicable, since the clone has no locked limits beside
it to compare with.

The top's signoff part ended ``SIGNOFF FAIL cls_top``: 18 passed, slack
failed, and structure, routing, IR, DRC, LVS, clocks, electrical, SDC,
levels and record open. The failing item is a hold miss of 0.55 ps at SS on
one output, from the walker's ``scan_out[25]`` to the top's
``scan_out[38]``, which no pending row of commit 176d0c1 names. The router's
259 violations left 3 LVS shorts (one VDD to VSS) and 81 deck markers at the
banks' pin edges and on the clock nets across the walker, as in top-15; the
bench passed 16 of 16 and the mutants 2 of 2 items. After the top's signoff
part, ``make signoff`` goes on to the top's layout check, scan flush, clock
report and flat timing; the session ended while they ran, so the release
has no recorded verdict for them and no summary. The layout check and the
clock report were run by hand on the release's top from the same commands,
while make was still in the signoff part: the layout check passed 36 of 36
(commit 176d0c1 has no item for clock nets beside the walker), and the clock
report 9 of 12, with a register spread of 241.7 ps and 286.3 ps across the
hierarchy at SS.

The top that the repository now builds is top-17 (``runs/top-16.rst``); the
release shows that a clean checkout rebuilds every level and runs signoff on each with
``make signoff``, and reproduces the partitions exactly.

Why the top did not repeat
--------------------------

The top's detailed placement stage was run again from release-1's
``3_4_place_resized.odb`` (byte-identical to top-15's) in scratch folders,
changing one thing at a time: the thread count, the WORK_HOME path and the
size of the environment (an unused variable of 8 to 5,000 characters).

=============================================== ======= ========== =====================
Variant, all from the same input                Threads Mirrored   ``3_5_place_dp.odb``
=============================================== ======= ========== =====================
release checkout's path, three times            4       5,260      as top-15's
unused variable of 300 characters               4       5,260      differs
unused variable of 5,000 characters             4       5,259      as release-1's
three times                                     8       5,260      differs from 4 threads
unused variable of 0, 300 and 5,000 characters  1       5,260      two different results
=============================================== ======= ========== =====================

Every database before the last command of the stage was identical. That
command is ``optimize_mirroring`` in the project's hook
(``flow/scripts/place_repair.tcl``), after a ``detailed_placement`` that
resets every orientation, so the pass alone decides the orientations, and on
a byte-identical database it flips a different cell or two depending on the
session's memory layout (the paths, the environment and the thread count).
It does not vary between runs with all of these fixed. The release's two
differing cells were scan flops of the fan-out registers. The top now flips
cells with the seeded improvement pass (``improve_placement`` with the
flow's displacement limit), which gave the same database in seven runs from
two clones on different paths, at 4 and 8 threads and with different
environments, and the same tree and global-route databases after it (those
at 4 threads). HPWL fell from 207,437 to 206,207 um and the placed WNS went
from -7.5 to -4.5 ps. Detailed routing was not repeated with the change. The
bank and the walker repeated under the same variants (five and three), so
they keep the mirroring pass.
