top-1 to top-4: the top placed on its floorplan
===============================================

The top is placed on the abstracts of the placed bank and walker
(``make top-abstracts``), synthesized with both partitions as black boxes
and taken through floorplan, power grid and placement at 0.833 ns. Figures
are at SS with placement parasitics, ideal clocks, 5% OCV and 25 ps of setup
uncertainty. They rest on abstracts of partitions that have no clock tree
yet and on typical-only SRAM views inside them, so they are estimates.

Floorplan
---------

The die follows the partition outlines as placed (bank 189.216 x 102.06 um,
walker 139.32 x 183.33 um):

* width 2 x 1.08 + 2 x 189.216 + 139.32 + 2 x 11.88 + 0.108 = 543.78 um,
* height 2 x 1.08 + 2 x 102.06 + 11.88 + 2.16 = 220.32 um, which leaves
  2.16 um for the walker to sit at the height of its pins,
* aspect 2.47:1, against the target of near 2:1, because the walker column
  is 139 um wide where the plan had 90 um.

============ =========== ================================== =====================
Instance     Orientation Lower left to upper right (um)     Pins on track
============ =========== ================================== =====================
``u_bank0``  R0          (1.080, 115.008) (190.296, 217.068) M4 and M6
``u_bank1``  MY          (353.376, 115.008) (542.592, 217.068) M4 and M6
``u_bank2``  MX          (1.080, 1.212) (190.296, 103.272)  M4, M6 8 nm off
``u_bank3``  R180        (353.376, 1.212) (542.592, 103.272) M4, M6 8 nm off
``u_walker`` R0          (202.176, 35.328) (341.496, 218.658) M4 and M6
============ =========== ================================== =====================

Both side channels are 11.880 um and the middle channel 11.736 um. A copy
mirrored about x cannot have its M4 and its M6 pins on track together: the
M4 grid starts at 12 nm and the M6 grid at 16 nm, and mirroring doubles the
4 nm between them. We keep the M4 pins on track and take the height that
leaves the M6 pins 8 nm off, inside their 32 nm width.

The region under the walker is 163 x 34 um. The top's own rows total
12,991 um2.

Power grid and M7
-----------------

M9 straps (1.6 um, 10.752 um pitch) cover the die and are the block's pins.
M8 is parallel to the partitions' M6 pins, so the stacks to those pins drop
from M9, with one column of cuts, through M8 and M7 landings: 2,133 stacks on
VDD and 2,125 on VSS, 323 to 455 a partition and about 300 in the top's own
regions. Every third M7 track is
left out of the track grid, and the M9 straps are centred between the two
signal tracks of a group of three. Of the 8,516 M7 landings, 148 (strap ends
in the channels) come within spacing of a kept track. pdngen cannot repair
the top grid's channels with M8 in it, so M8 is a grid of its own, which
pdngen keeps off the partitions.

Runs
----

top-1 read partition views written straight from the placed databases. Their
clocks are unbuffered, so the walker's view carried 1,730 to 4,167 ps of
clock tree path::

   u_walker/clk (cls_walker)
                     -1730.5 -922.5   macro clock tree delay
   worst slack max -1596.72
   tns max -513718.88

The views are now written after a clock tree built in the writing session
and not saved (385 to 546 ps in the bank, 399 to 682 ps in the walker at SS).

top-2 held the fan-out, return, slice and register-port instances to their
regions as fences. Global placement diverged (GPL-0307, then GPL-0305 with
256 bins), and the detailed placer failed 5,481 cells, because it keeps all
other cells out of a fence and the fences filled the channels. The regions
became guides: members outside their region move into it after global
placement. Setup met (+0.47 ps), but the global route overflowed (26,718
after the first pass, 42,009 after 50 rounds). The slice registers had been
moved to the mouth while their multiplexers and port buffers stayed 110 um
away, and key nets detoured over the banks::

   key_data[105]  0 105450 570 106020 M3 ... 94050 119700 94620 158460 M3

top-3 spread each slice's registers over its region from the mouth, moved
the logic that drives a group alone to the mean place of its loads, and made
the key slice 79 um long. The slice's own overflow went from 6,199 to 11.

top-4 splits the 27 nets that had pins in both side channels above the
walker (the configuration bus to the four banks and the repeaters that
repair put on either side). Their Steiner trees ran straight over the walker,
where the top has no horizontal layer. Each side now hangs on a buffer at
the foot of its channel, and no net crosses the walker.

======================= ========== ========== ========== ==========
Figure                  top-1      top-2      top-3      top-4
======================= ========== ========== ========== ==========
WNS (ps)                -1,596.7   +0.47      +0.10      -105.3
TNS (ps)                -513,719   0          0          -1,645.9
Hold, before repair (ps) -1,653.2  -59.2      -59.2      -59.2
Overflow, first pass                26,718     18,155     12,603
Over the partitions                 7,741      7,499      2,816
At partition edges                  7,973      8,025      7,445
In the channels                     4,805      2,620      2,333
In the key slice                    6,199      11         9
======================= ========== ========== ========== ==========

The 20 endpoints that fail in top-4 all start at the core reset register
under the walker and end at the key slice's data registers, 280 um away at
the west mouth. The two-flop reset pipeline reaches every top register in
one cycle, and the foot buffers added 300 ps to that tree. The slice's data
registers need no reset, since ``out_valid`` and ``skid_valid`` qualify them,
or a reset stage of their own at the mouth would do.

The overflow left is at the partition edges: the global routing cells along
the banks' pin edges lie mostly inside the banks, where their abstracts block
M1 to M6, and 640 pins in half an edge need M3 to reach them. The full
global route of top-4 is in the runs table.

top-4 has 13,780 cells, 3,142 of them flops, and 3,705 taps and end caps.
Its 2,188.8 um2 of cells fill 16.8% of the top's rows (17.7% with taps), and
759 cells (5.5%) are SLVT. Synthesis gave 11,386 cells of the top's own.
Region guides hold all 309 key slice registers in their region. Of the other
2,847 members, 85 lie outside theirs, all but one within 2.3 um (a bank 1
event register that timing repair left 80 um away, by the error counters).

Run times on four cores: synthesis 0.5 min, floorplan 1.3 min, placement
6 min, the first pass of the global route 16 s and the full one about 40
minutes. The six partition views and two LEFs take 2 minutes.

Not run: clock tree, hold repair, routing and the drop analysis. The full
global route of top-2 also showed that 50 rounds of rip-up raised the total
overflow, so the first pass is the figure compared between runs.
