top-2 to top-6: the top placed on its floorplan
===============================================

The top is placed on abstracts of the placed bank and walker
(``make top-abstracts``), synthesized with both partitions as black boxes
and taken through floorplan, power grid and placement at 0.833 ns. Figures
are at SS with placement parasitics, ideal clocks, 5% OCV and 25 ps of setup
uncertainty. They rest on abstracts of partitions that have no clock tree
yet and on typical-only SRAM views inside them, so they are estimates.
top-2 to top-5 use the bank-7 and walker-2 outlines, top-6 the bank-10 and
walker-5 ones.

Floorplan of top-6
------------------

The die follows the partition outlines as placed (bank 189.216 x 97.47 um,
walker 133.002 x 183.33 um):

* width 2 x 1.08 + 2 x 189.216 + 133.002 + 2 x 11.88 + 0.108 = 537.462 um,
* height 2 x 1.08 + 2 x 97.47 + 11.88 + 2.16 = 211.14 um, which leaves
  2.16 um for the walker to sit at the height of its pins,
* aspect 2.55:1, against the target of near 2:1, because the walker column
  is 133 um wide where the plan had 90 um.

============ =========== ===================================== ===============
Instance     Orientation Lower left, upper right (um)          Pins on track
============ =========== ===================================== ===============
``u_bank0``  R0          (1.080, 110.400) (190.296, 207.870)   M4 and M6
``u_bank1``  MY          (347.166, 110.400) (536.382, 207.870) M4 and M6
``u_bank2``  MX          (1.080, 1.194) (190.296, 98.664)      M4, M6 8 nm off
``u_bank3``  R180        (347.166, 1.194) (536.382, 98.664)    M4, M6 8 nm off
``u_walker`` R0          (202.272, 24.576) (335.274, 207.906)  M4 and M6
============ =========== ===================================== ===============

The west channel is 11.976 um, the east one 11.892 um and the middle one
11.736 um. A copy mirrored about x cannot have its M4 and its M6 pins on
track together: the M4 grid starts at 12 nm and the M6 grid at 16 nm, and
mirroring doubles the 4 nm between them. We keep the M4 pins on track and
take the height that leaves the M6 pins 8 nm off, inside their 32 nm width.
The walker's lowest north-bank response pin is level with the top of the
middle channel, which puts its north edge 36 nm above the north banks'.

The region under the walker is 157 x 23.5 um. The top's own rows total
11,309 um2.

Power grid and M7
-----------------

M9 straps (1.6 um, 10.752 um pitch) cover the die and are the block's pins.
M8 is parallel to the partitions' M6 pins, so the stacks to those pins drop
from M9, with one column of cuts, through M8 and M7 landings: 2,134 stacks on
VDD and 1,997 on VSS, 306 to 442 a partition and 246 to 296 in the top's own
regions. Every third M7 track is left out of the track grid, and the M9
straps are centred between the two signal tracks of a group of three. Of the
8,062 M7 landings, 78 (strap ends in the channels) come within spacing of a
kept track. pdngen cannot repair the top grid's channels with M8 in it, so
M8 is a grid of its own, which pdngen keeps off the partitions.

Runs
----

top-2 read partition views written straight from the placed databases. Their
clocks are unbuffered, so the walker's view carried 1,730 to 4,167 ps of
clock tree path::

   u_walker/clk (cls_walker)
                     -1730.5 -922.5   macro clock tree delay
   worst slack max -1596.72
   tns max -513718.88

The views are now written after a clock tree built in the writing session
and not saved (343 to 539 ps in the bank, 424 to 738 ps in the walker at SS,
for top-6).

Fences for the fan-out, return, slice and register-port instances made
global placement diverge (GPL-0307, then GPL-0305 with 256 bins), and the
detailed placer failed 5,481 cells, since it keeps all other cells out of a
fence and the fences filled the channels. The regions became guides applied
after global placement. In top-3 the members outside their region moved into
it. Setup met (+0.47 ps), but the global route overflowed (26,718 after the
first pass, 42,009 after 50 rounds). The slice registers had moved to the
mouth while their multiplexers and port buffers stayed 110 um away, and key
nets detoured over the banks::

   key_data[105]  0 105450 570 106020 M3 ... 94050 119700 94620 158460 M3

top-4 spread each slice's registers over its region from the mouth, moved
the logic that drives a group alone to the mean place of its loads, and made
the key slice 79 um long. The slice's own overflow went from 6,199 to 11.

top-5 splits the 27 nets that had pins in both side channels above the
walker (the configuration bus to the four banks and the repeaters that
repair put on either side). Their Steiner trees ran straight over the walker,
where the top has no horizontal layer. Each side now hangs on a buffer at
the foot of its channel, and no net crosses the walker. Its full global
route (31 minutes) ended with 956 cells of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              518846        176442           34.01%             2 /  1 / 83
   M3              648379        151840           23.42%             1 /  2 / 374
   M5              467131         70221           15.03%             1 /  3 / 274
   M7              223339         25983           11.63%             0 /  2 / 60
   Total          2651434        611947           23.08%             9 /  9 / 956

top-6 is top-5 on the bank-10 and walker-5 abstracts. The banks now stand
against both core edges, since placing the east pair from the walker left a
1.08 um sliver of rows that pdngen could not connect (PDN-0179). Its full
global route (39 minutes) ends with 382 cells of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              471082        202058           42.89%             2 /  1 / 84
   M3              594909        165491           27.82%             1 /  2 / 105
   M4              447902        156133           34.86%             3 /  1 / 107
   M7              205205         16799            8.19%             0 /  1 / 23
   Total          2415487        659079           27.29%             9 /  7 / 382

=========================== ========== ======= ======= ========= =========
Figure                      top-2      top-3   top-4   top-5     top-6
=========================== ========== ======= ======= ========= =========
WNS (ps)                    -1,596.7   +0.47   +0.10   -105.3    -126.4
TNS (ps)                    -513,719   0       0       -1,645.9  -1,936.8
Hold, before repair (ps)    -1,653.2   -59.2   -59.2   -59.2     -25.4
Overflow, first pass                   26,718  18,155  12,603    16,744
Over the partitions                    7,741   7,499   2,816     4,580
At partition edges                     7,973   8,025   7,445     10,734
In the channels                        4,805   2,620   2,333     1,422
In the key slice                       6,199   11      9         8
Overflow, full global route            42,009          956       382
=========================== ========== ======= ======= ========= =========

The endpoints that fail in top-5 (20) and top-6 (30) all start at the core
reset register under the walker and end at the key slice's data registers,
up to 280 um away at the west mouth. The two-flop reset pipeline reaches
every top register in one cycle, and the foot buffers added 300 ps to that
tree. The slice's data registers need no reset, since ``out_valid`` and
``skid_valid`` qualify them, or a reset stage of their own at the mouth
would do.

R3 asks for no overflow. Of the 382 left in top-6, 256 lie in the channels
(most in the west half of the middle channel, where the key slice's 153
outputs run to the walker, and where the south banks' pin halves face the
walker's pins for those banks) and 106 along the partition edges. The global
routing cells at a bank's edge lie mostly inside the bank, whose abstract
blocks M1 to M6, and 640 pins share half an edge, which the shorter bank-10
outline has made denser (7,445 to 10,734 in the first pass).
The router counts tracks by pitch and does not see the M7 tracks left out of
the grid, so ``top_congestion.tcl`` gives M7 a reduction of 0.5 where the
other layers take 0.25. The congestion map is ``top_congestion.png`` and the
placement ``doc/top_placed.png``, both of top-6.

top-6 has 13,813 cells, 3,142 of them flops, and 3,536 taps and end caps.
Its 2,215.3 um2 of cells fill 19.6% of the top's rows (20.5% with taps), and
786 cells (5.7%) are SLVT. Synthesis gave 11,386 cells of the top's own.
All 309 key slice registers lie in their region. Of the other 2,847
members, 90 lie outside theirs: 86 within 2.9 um, and four of bank 2's event
return registers up to 48 um away, by the error counters that read them.

Run times on four cores: synthesis 0.5 min, floorplan 1.3 min, placement
6 to 7 min, the first pass of the global route 16 s and the full one 31 to
39 minutes. The six partition views and two LEFs take 4 minutes.

Not run: clock tree, hold repair, detailed routing and the drop analysis.
On top-3, 50 rounds of rip-up raised the total overflow from its first pass,
so the first pass is the figure compared between runs.

top-7 and top-8: the slices without reset, the walker's SRAM tiers, a tree
-------------------------------------------------------------------------

top-7 places the top with the slices' data registers free of reset, on the
walker-9 abstract (SRAM tiers, 133.00 x 177.93 um) and the placed bank-10
abstract. All 30 failing paths of top-6 ran from the core reset register to
the key slice's data registers; with that reset gone the placed top reads
-28.0 ps, TNS -204 ps. top-8 repeats it on the abstract of the routed bank
(bank-12, with its extracted parasitics): -6.2 ps, TNS -20 ps, within the
-42 ps target.

The global route of the placed top-7 overflows more than top-6 did:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              491094        183169           37.30%             2 /  0 / 521
   M3              618572        151877           24.55%             0 /  3 / 1301
   M4              466516        126478           27.11%             2 /  0 / 242
   M5              445027         58725           13.20%             0 /  3 / 342
   M6              282519         24794            8.78%             1 /  0 / 91
   M7              157983         12450            7.88%             0 /  2 / 74
   Total          2461711        557493           22.65%             5 /  8 / 2571

Nearly all of it lies in the west and east channel segments facing the south
banks (x 180 to 210 um and 320 to 350 um, y 50 to 80 um). The walker's pin
band for each south bank is 37 um tall now that its register files stand
along its south edge, against 48.7 um before, so each segment's fan-out and
return registers meet more pins in a shorter stretch. R3 stays open; the
next floorplan change is to let those bands run down past the register file
tier on M6 (which the SRAMs do not block) or to lower the tier.

The clock tree
--------------

The tree builder balances the top's registers to the partitions' insertion
delay, which their views carry as clock-tree path arcs, and the clk tree of
top-7 ended 763 ps after the small aclk tree. The rst_n input (budgeted
against clk) and the clk to aclk transfer paths then missed by 450 ps. After
the tree a chain of BUFx8 at the aclk port now takes up the difference of
the mean arrivals (30 buffers in top-8):

::

   [INFO FLW-0981] clk ends 715.2 ps after aclk at WC: 30 buffers at the aclk port.
   worst slack max -88.73
   tns max -1198.19
   worst slack min 5.70

The worst remaining paths run from the rst_n input, budgeted at 290 ps after
the mean clk arrival, through the AXI slave's ready logic to aclk registers.
