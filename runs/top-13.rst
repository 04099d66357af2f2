top-12 and top-13: the top on the frozen RTL
============================================

Both runs start from the clock-tree databases of bank-14 and walker-14
(``ABSTRACT_STAGE=cts``), so the top's tree is balanced to the partitions'
latencies before routing. The top grid's M8 straps now stand between the
M6 strap pairs (the V8 spacing markers of top-11), and the channel crossing
buffers are joined to the supply before they are fixed.

top-12 repaired hold on the tree with the shared margin of 30 ps:

::

   [INFO RSZ-0046] Found 4318 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5552 hold buffers.

Almost all of them stand on the partitions' ports in the 12 um channels.
The global route after the tree overflowed 2,034 times (top-11: 1,113, 876
of them now on M3), and the detailed router still had 8,930 violations
after its second round (top-11: 1,072). The run was stopped there, and the
top keeps a margin of 6 ps.

top-13 took 2,519 hold cells on the tree and 481 after the global route,
which overflowed 1,054 times. The router stopped after its six rounds with
283 violations (top-11: 278), and the flow's last report read -199.1 ps
setup (TNS -10.7 ns), mostly on the partitions' scan inputs in func mode
(``u_bank0/scan_in[16]`` after the tree), where the hold cells that the
port budgets call for add to a path that the func mode times.

========================== ============ ============ ============
Figure                     top-11       top-12       top-13
========================== ============ ============ ============
Hold cells, tree           (6 ps)       5,552        2,519
Global route overflow      1,113        2,034        1,054
Router violations          278          8,930 (2nd)  283
Flow's last setup          -71.1 ps                  -199.1 ps
========================== ============ ============ ============

The top's signoff was run in parts on the same databases, with the walker
read from its clock-tree abstract while the walker's detailed routing ran
on (see the runs table for the figures and what each part left out).

The layout check passes 34 of 34 on the routed top-13: every third M7 track
is kept free (2,799 reserved tracks, none of the 4,296 M7 shapes on one),
SLVT is 7.6% of the cells by count and 6.0% by area, and no flop, clock gate
or clock buffer is SLVT.

Power grid
----------

The first drop analysis of the top (the channel crossing buffers are now on
the supply) reads 7.03% on VDD and 13.45% on VSS against 2.5%. signoff
counts each partition with the power of its own run (53.1 mW a bank,
97.9 mW the walker, 315.7 mW in all) drawn at its supply pins. The worst
points are those pins:

========== ========== ==========
Where      VDD drop   VSS drop
========== ========== ==========
u_bank0    49.2 mV    80.0 mV
u_bank1    48.4 mV    81.4 mV
u_bank2    48.7 mV    93.1 mV
u_bank3    47.8 mV    94.1 mV
u_walker   48.9 mV    80.6 mV
top cells  30.7 mV    48.7 mV
========== ========== ==========

So the partitions' current through the stacks from the top's M9 straps onto
their M6 pins, and the M9 mesh between feed points 43 by 52 um apart, set
the drop, and VSS fares worse than VDD throughout. The grid from M6 up
(strap width and pitch, the stacks' cut count, and the feed points) is the
first power item for closure.
