walker-7: SRAM tiers clear the walker's congestion
==================================================

walker-5 placed its twelve SRAMs in a column down the middle of the walker,
84 um wide, with each port's descriptor SRAM facing its three register files.
The standard cells were left two strips of 24 and 21 um at the side edges and
the channel inside the column, and every slot, port and retirement net had to
cross the column on M5 and M6. Its global route overflowed on every layer
(``walker-5.rst``).

walker-7 places the same netlist with the descriptor SRAMs along the north
edge, each MY with its pins facing a channel that opens south, and the nine
register files along the south edge in facing pairs. The logic now has one
open region of 131 by 106 um between the tiers. The bank pin bands on the side
edges stop 2.5 um short of the tiers, and the south pins sit in the openings
of the register file tier.

::

   worst slack max -0.62
   tns max -2.12
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.4293
   [INFO GPL-1014] Final placement area: 11074.61 (+49.92%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              438341        251713           57.42%             6 /  1 / 53
   M3              603893        475805           78.79%             1 /  9 / 288
   M4              464625        257412           55.40%             3 /  1 / 172
   M5              519159        282684           54.45%             1 /  5 / 316
   M6              395092        174429           44.15%             4 /  1 / 173
   Total          2421110       1442043           59.56%            15 / 17 / 1002
   [INFO GRT-0018] Total wirelength: 977429 um

========================= ============ ============
Figure                    walker-5     walker-7
========================= ============ ============
Track demand, M2 to M6    84.0%        59.6%
Global-route overflow     197,072      1,002
Wire                      1.46 m       0.98 m
Placed WNS (SS)           -3.7 ps      -0.6 ps
Utilization               52.6%        50.3%
========================= ============ ============

The remaining overflow lies in the north-east corner (x 100 to 131 um, y 120
to 170 um), in the pocket that the third descriptor SRAM's pins face at the
east edge, where the bank 1 pin band and port 2 also meet.

The SRAM tiers waste less of the core in halos than the column did, so the
same cells read 50.3% against the 53% target. walker-8 therefore narrows the
two inner descriptor channels from 10 to 8 um, which widens the east pocket
to 15 um, and lowers the outline by 5.4 um (20 rows) to 177.93 um, which should
bring the utilization to about 52.8%.

walker-8 and walker-9
---------------------

walker-8 lowered the outline and narrowed the two inner descriptor channels,
and read 52.4% and +0.1 ps, but still left 878 overflow, now concentrated at
x 110 to 131 um and y 110 to 140 um: just below the third descriptor SRAM,
where its pins met the bank 1 pin band at the east edge. walker-9 turns that
SRAM to R0 and stands it against the east edge, so that it faces west into
the second channel, which it shares with the second SRAM (21 um wide), and
keeps the inner channel at 10 um. The east edge then carries only bank 1's
pins.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              580670        425852           73.34%             0 /  1 /  1
   M5              501705        255071           50.84%             0 /  1 /  1
   Total          2331262       1337610           57.38%             0 /  2 /  2
   [INFO GRT-0018] Total wirelength: 902404 um

========================= ============ ============ ============
Figure                    walker-7     walker-8     walker-9
========================= ============ ============ ============
Outline (um)              133 x 183.33 133 x 177.93 133 x 177.93
Utilization               50.3%        52.4%        52.3%
Placed WNS (SS)           -0.6 ps      +0.1 ps      -1.0 ps
Global-route overflow     1,002        878          2
Wire                      0.98 m       0.93 m       0.90 m
========================= ============ ============ ============

walker-9 was placed in a scratch build folder with the SRAM script given on
the command line, and its results were taken into the walker's build once
the script was committed unchanged, so that the stage keys match.

The walker's clock tree (walker-9)
----------------------------------

The tree builder gave the walker's 349 clock gates a tree of their own and
delayed the free registers to match, and the register arrivals spread over
about 290 ps. After the tree the worst setup paths end at the slot clock
gates' enables (the best-rule gate of each slot), whose clock arrives well
ahead of the registers that compute the enable. A repair over every failing
endpoint ran for 45 minutes without moving the worst slack, so the walker's
repair on the tree is held to the worst tenth of the endpoints
(``flow/cls_walker/cts_repair.tcl``):

::

   worst slack max -64.61
   tns max -7167.85
   worst slack min 4.89
   [INFO RSZ-0032] Inserted 3690 hold buffers.

The global route after the tree (1,928 clock nets, each with the tree
builder's double-spacing rule) kept iterating on overflow and dropping that
rule net by net (GRT-0273) for over an hour; it had not finished when this
revision was landed, so the walker is not routed yet.
