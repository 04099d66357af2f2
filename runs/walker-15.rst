walker-15: the walker routed on RTL 6
======================================

walker-14 went to routing with -265.1 ps at global route on the stop test's
lookup and compare, 546 ps of slew on unbuffered wires of that lookup, and
971 cells of overflow, and its router had not converged after 24 rounds
(``runs/walker-12.rst``). walker-15 makes three changes, each from those
reports:

- RTL 6 (commit 7c656de): the stop test's operands are kept in the hash
  register and compared on the way to the slots' threshold registers. The
  slot gets the same value in the same cycle, so the testbench is unchanged
  (bench 15 of 15, coverage 100% of lines and branches, mutants 29 of 30
  with the one equivalent survivor of ``doc/verification.rst``).
- The M5 straps go back to the stock 5.4 um pitch, with an offset of
  2.928 um, which puts a VDD and a VSS strap across each of the six channels
  under 12 um wide (offsets from 2.54 to 3.31 um do, read off walker-14's
  floorplan). At 3.6 um the M2-to-M5 via stacks took M3 to 78% use, and
  most of walker-14's last router violations stood beside them.
- The repair after the global route runs again, with the global-route hold
  margin of 6 ps. It legalised all but one buffer:

::

   [INFO DPL-0035]  wire18681
   [ERROR DPL-0036] Detailed placement failed.

A failed legalization after the global route is now tried once more with a
100 um window (``flow/cls_walker/grt_pre.tcl``), which placed it.

Placement, tree and global route
--------------------------------

========================== ============ ============
Figure                     walker-14    walker-15
========================== ============ ============
Placed WNS at SS           +3.6 ps      +27.8 ps
Tree, setup / hold         -0.1 / +6.0  +0.02 / +6.0
Hold cells on the tree     (6 ps)       510
Global route overflow      971          461
M3 use at global route     78.1%        76.4%
Global route WNS / TNS     -265.1 ps    -22.7 ps / -39 ps
Router violations, end     165 (24th)   0 (33rd)
========================== ============ ============

The repair after the global route buffered 42 nets for slew (82 buffers),
closed setup to -0.001 ps, and then added 7 hold cells, which left -22.7 ps
on the path from a receipt register into a slot's best-rule clock gate. The
router cleared every violation, with 199 left after its sixth round and 5
after its sixteenth, in 52 minutes on 8 threads. The flow's final report
reads -59.3 ps (TNS -3.65 ns) and +0.4 ps hold.

Signoff
-------

The whole signoff run on the routed walker-15 (``build/so_walker15``)
passes the grid and LVS, which walker-11 failed on its cut VSS grid, and
every other layout check but those below. Setup misses by 59.3 ps at SS on
178 endpoints (TNS -3.6 ns), worst from ``g_port[1].u_port.pick_onehot[8]``
into the address of port 1's descriptor SRAM, where four hold cells stand
on the path that the SRAM's 50 ps address hold called for. Hold misses by
4.1 ps at FF on 9 input registers of the key stream. 127 pins exceed the
slew limit at SS, worst on the scan enable of the configuration words
(0.570 ns). Port registers spread up to 45.8 ps from the mean (20 of 1,386),
and 79 clock pins exceed 60 ps of slew at TT (113.5 ps). The grid drops
2.34% on VDD and 2.51% on VSS against the 0.5% share, worst at the register
files of the south tier (y = 15 um); walker-11 read 2.62% on VDD and could
not analyse its cut VSS grid. The function parts pass (bench 15 of 15,
mutants 29 of 30, gate-level simulation), and the walker draws 98.0 mW on
the stated workload.

========================== ============ ============
Figure                     walker-11    walker-15
========================== ============ ============
Setup at SS, WNS           -259.2 ps    -59.3 ps
Setup at SS, TNS           -48.6 ns     -3.6 ns
Hold, worst                -51.3 ps FF  -4.1 ps FF
Slew, pins over at SS      347          127
Clock-pin slew at TT       195.4 ps     113.5 ps
Port register skew         70.0 ps      45.8 ps
Grid, LVS                  VSS cut      clean
IR drop VDD / VSS          2.62% / -    2.34% / 2.51%
========================== ============ ============

The project's own checks on the routed walker-15 pass: the layout check 37
of 37 (SLVT 11.5% of cells by count and 8.2% by area), the scan flush of
its 31 chains of 289 and 290 flops, and the clock report, which reads
register arrivals of 361.5 to 474.6 ps at SS (113.0 ps of spread) on the
flow's parasitics.

Not done on walker-15: an ECO for the address path of the descriptor
SRAMs, whose hold cells stand on the setup-critical part of the path.
