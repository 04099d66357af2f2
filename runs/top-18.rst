top-18: the top of the near-2:1 die
===================================

top-18 places the top in the new die on bank-16's and walker-16's
tree-stage views (``make top-abstracts ABSTRACT_STAGE=cts``), since the
partitions were still in detailed routing, on 8 threads, with the new top
grid (``flow/FLOORPLAN.rst``, Top power grid). The partitions' routed views
replace these for its signoff.

Floorplan
---------

The die comes out of the partitions' outlines as derived:

::

   die 489.51 x 239.22
   u_bank0 1.08 124.608 166.32 236.118 R0      u_bank1 323.19 124.608 488.43 236.118 MY
   u_bank2 1.08 1.17 166.32 112.68 MX          u_bank3 323.19 1.17 488.43 112.68 R180
   u_walker 178.272 31.296 311.274 205.986 R0
   u_bank0/rsp_valid y 175.692  walker/rsp_valid[0] y 175.644
   u_bank2/rsp_valid y 61.596   walker/rsp_valid[2] y 61.596
   [INFO FLW-0943] Channel west_north is 11.952 um wide.  (east 11.916, middle 11.928)
   [INFO PDN-9003] M9 offset 0.472 um, partition centres within 0.286 um of midway

That is 2.05:1 and 117,100 um2, with every bank-facing walker pin within
0.05 um of its bank pin (review finding F1).

Placement
---------

The first placement stopped in the repair after detailed placement: the
scan enable's repair met the channel crossings, which are dont_touch
(RSZ-3006), and that step now leaves the top out. Its timing showed the
top's synchronous core reset as the worst class:

::

   Startpoint: u_reset.core_rst_n$_DFF_P_ at (312.8, 31.0), the under-walker region's corner
   Endpoint:   u_key_slice.out_valid$_SDFFE_PN0P_ at (60.3, 121.2)     -233.5 ps

The reset pipeline was then left out of the under-walker region. The
second placement is worse: its core reset net crosses the walker column
three times through channel crossing pairs on the way to the south-west
fan-out registers, and the stage ends at -315.4 ps (TNS -31.9 ns):

::

   u_reset.core_rst_n -> channel_foot_10 (east to west) -> channel_foot_8 (west to east)
     -> channel_foot_5 (east to west) -> u_fanout2.g_port[1].data[142]   arrival 1101.1, required 785.8

One register drives the synchronous reset of every top register, from the
die's centre to both mouths of the middle channel, and the net is buffered
before the crossings are placed. top-17 met this path (placed -0.6 ps) in
the old die; here the reset needs a register per region (an RTL change,
with this report as its reason) or a buffer tree built after the
crossings. Neither was made this session.

Tree
----

The tree stage aligned the partitions' registers with the top's own
(the partition figures are those of the tree databases):

::

   [INFO FLW-0987] u_bank0/clk moves from clknet_leaf_1_clk across the walker to delaynet_61_clk (arrival 32.9 ps off).
   [INFO FLW-1003] u_bank0: clock pin at 450.8 ps, registers at 860.6 ps against 731.6 ps: 0 buffers.
   [INFO FLW-1003] u_bank3: clock pin at 308.3 ps, registers at 718.1 ps against 731.6 ps: 1 buffers.
   [INFO FLW-1003] u_walker: clock pin at 306.1 ps, registers at 674.1 ps against 731.6 ps: 2 buffers.
   [INFO FLW-1004] u_walker: registers at 750.4 ps against the top's 730.9 ps after alignment.
   [INFO FLW-0981] clk ends 651.8 ps after aclk at WC: 27 buffers at the aclk port.

Three partitions came within 20 ps of the top's mean, but bank 0's clock
pin, moved off a net across the walker, arrives 130 ps late, and the
alignment only delays. The tree stage ended at -426.0 ps (TNS -48.4 ns),
hold +5.9 ps. The top's own registers are clocked at 731 ps at SS, so the
clock design of the top is the open item ahead of its timing.

Global route
------------

The tree database went on to the global route, which overflowed
30,779 times (top-17: 181), 18,677 of them on M3, and its repair then
stopped on the channel crossings, which are dont_touch:

::

   M2  4178   M3  18677   M4  1265   M5  5121   M6  285   M7  1253    Total 30779
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'channel_foot_0_west1651/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _05924_

A trial placement of the new die with its own legalisation, made while the
grid was designed, also overflowed about 25,000 times with the old grid
and the new alike, so the overflow follows the placement in the new die
rather than the grid. top-18 was not routed, and the top has no signoff
run in the new die. The causes to take up are the core reset's
distribution, the top's clock design (its registers at 731 ps at SS, the
aclk tree 652 ps shorter, a bank clock pin moved across the walker), the
channel crossings' dont_touch against the repairs, and the M3 overflow.
