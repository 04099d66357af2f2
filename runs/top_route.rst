top-9 to top-11: the top through its tree and routing
=====================================================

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
-----------------------------------------------------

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

top-11: routed, with the router stopped after six rounds
--------------------------------------------------------

top-11 keeps the mirrored banks' M4 pins on track and adds, at global
route, a second M6 track pattern through their M6 pins over the south half
of the die (``flow/cls_top/route_tracks.tcl``). Two earlier tries failed:
with the M6 pins on track instead, the router found no access point for the
M4 pins 8 nm off (DRT-0073), and with the extra pattern made with the other
tracks at the floorplan, the pin placer took its slots from that pattern and
put the key pins 8 nm off as well (DRT-0255 on ``key_data[67]``).

The global route after the tree ended with 1,113 cells of overflow. The
detailed router's violations went 10,837, 1,708, 1,072, 464, 334, 302 and
278 over its first seven rounds, and then fell only to 186 by the sixteenth,
so the first pass stops it after six rounds with 278 left. The flow's final
report reads -71.1 ps and TNS -289 ps at SS, and its drop analysis finds
both grids connected.

Signoff ran in two parts on the same commit: lock, design, bench, coverage
and mutants, and then every other check on the routed top with the routed
partitions' views. Its misses are in ``signoff/pending``:

::

   fail setup/func/SS: -0.22078 ns (at least 0), scan_in[20] to u_walker/scan_in[7]; 49 of 8760 endpoints miss, by 1.986 ns in all
   fail hold/func/SS: -0.070585 ns (at least 0), u_walker/req_data[1785] to u_fanout3.g_port[2].data[146]$_SDFF_PN0_/D; 280 of 8760 endpoints miss, by 7.399 ns in all
   fail port_skew/func/SS/clk: 0.10942 ns (at most 0.04165), u_fanout0.g_port[2].data[1]$_SDFF_PN0_/CLK at 0.8218, mean 0.9312; 162 of 376 port registers over
   error run: the current of channel_foot_0_west1546, channel_foot_0_east1547, channel_foot_1_west1548 and 5 more cannot be counted, since their supply pins are on no supply net

The eight channel crossing buffers were left on no supply net; the crossing
script now joins them before it keeps them from change. The layout check
passes 34 of 34 on the routed top, among them every third M7 track kept
free of signal and supply shapes (2,799 reserved tracks, 2,527 M7 shapes).

Clocks across the hierarchy
---------------------------

The clock report on the routed top (``scripts/clock_report.sh`` with each
partition's figures) gives, late rising edge at SS:

======================= ======== ============ ========
Registers               Min ps   Mean ps      Max ps
======================= ======== ============ ========
Top's own (clk)         867.7    988.5        1,086.6
Top's own (aclk)        931.0    932.2        933.4
u_bank0 to u_bank3      830.9    913 to 968   1,038.9
u_walker                844.2    911.0        984.3
======================= ======== ============ ========

The skew across the partitions is 208 ps at SS and 160 ps at FF, and
256 ps with the top's own registers. Flat timing over the routed netlists
and parasitics of all six instances (``scripts/flat_timing.sh``):

====== ====== ========== ==========
Mode   Corner Setup ps   Hold ps
====== ====== ========== ==========
func   SS     -269.0     -65.3
func   FF     +111.3     -59.5
shift  SS     +6,872.9   -34.7
shift  FF     +7,101.4   -45.2
====== ====== ========== ==========

The worst setup path at SS is the walker's own best-rule-ID lookup from
``g_port[2].u_port.pick_onehot[4]`` into ``threshold_value[5]``, as in the
walker's signoff, and the TNS is -59.3 ns. The clk to aclk transfer from
``op_ack`` into the AXI slave's ``axi_rvalid``, which the report lists first
as the worst of the aclk group, meets with +126.0 ps. The worst hold paths
end at the AXI slave's registers from ``rst_n`` and ``axi_awvalid``.
