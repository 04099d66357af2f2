top-9 to top-11: the top through its tree and routing
====================================================

top-9 places the top on the walker-10 abstract and the routed bank-12
views, builds its tree and starts routing. top-10 repeats it on walker-11,
whose bank-facing pins stand at the banks' own pin heights, and top-11
changes how the mirrored banks meet the track grid.

top-9: overflow pushed into the partitions
------------------------------------------

After the tree top-9 read -93.2 ps, TNS -852 ps and +4.4 ps hold on
placement parasitics, with 1,883 hold cells (890 on scan links, 434 on
register inputs and 559 on other logic). Its global route ended with 25,018
cells of overflow after 30 rounds of rip-up. Almost all of it lay in
gcells inside the partitions, where only M7 is free:

::

   violation type: Horizontal congestion
           srcs: net:crd_return\[7\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (158.4600, 45.6000) - (159.0300, 45.6000) on Layer -

After five rounds 1,536 gcells with real capacity overflowed, in the
channels beside the south banks' pins, and the later rounds moved that
overflow into the partitions rather than removing it. The first pass of the
same placement, on the placed views, counts 18,778. Each of the 550 nets
between a bank and the walker ran from pins placed freely within each
partition's pin band, so nearly every one needed a vertical run along the
12 um channel. Routing of top-9 was stopped.

top-10: aligned pins, and the mirrored banks' M6 pins
----------------------------------------------------

On walker-11 the nets cross the channels straight. After the tree top-10
read -152.3 ps, TNS -670 ps and -24.8 ps hold (2,017 hold cells), and its
global route ended with 1,110 cells of overflow after ten rounds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              451334        107075           23.72%             1 /  0 / 2
   M3              571720         96707           16.92%             0 /  3 / 210
   M4              432860        101239           23.39%             1 /  0 / 468
   M5              413014         51326           12.43%             0 /  2 / 167
   M6              265107         23055            8.70%             1 /  0 / 234
   M7              197470         22023           11.15%             0 /  2 / 29
   Total          2331505        401425           17.22%             3 /  7 / 1110

After the repair at global route the top read -90.3 ps and TNS -361 ps. The
worst paths run from the ``rst_n`` input through the AXI slave's ready logic
(``open`` takes the core hold term, which includes ``rst_n`` itself) into
aclk registers; the aclk registers' clock arrivals spread from 495 to 940 ps
at SS.

The detailed router then stopped in its first pass:

::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank2/req_data[0]
   [ERROR DRT-0255] Maze Route cannot find path of net bank_req_data\[1154\] in worker of routeBox ( 187530 47880 ) ( 191520 51870 ).

A bank mirrored about x cannot have both its M4 and its M6 pins on the
top's tracks: the two grids' offsets (12 and 16 nm, pitches 48 and 64 nm)
differ by a quarter of their common pitch, and mirroring doubles that. The
south banks had their M4 pins on track and their M6 pins 8 nm off, and the
router found no path into those M6 pins. top-11 places the mirrored banks
with their M6 pins on track and their M4 pins 8 nm off.
