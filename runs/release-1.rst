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
it to compare with. The top's part was still running when this record was
written.
