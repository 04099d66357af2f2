bank-11: first routed bank and its first whole signoff run
==========================================================

bank-11 takes the bank-10 placement through the clock tree, global and
detailed routing and the finish stage, and signoff then ran every check on
it in both modes. It is the first database of this project that reached
GDS.

Clock tree
----------

The first tree (stock settings, SRAMs on the macro tree, 15 ps of hold
margin) stopped the flow: repair found 6,462 hold endpoints, inserted 4,426
buffers and hit the buffer limit (RSZ-0060). Read at the slow corner, the
register clock arrivals spread from 750 to 945 ps. The tree builder puts
the 66 clock gates on a tree of their own and delays the free registers by
a chain of balancing buffers, and the gated subtrees differ by up to 120 ps.
Of the 2,935 hold misses at the fast corner, 1,601 were scan links (QN to SI
with no logic) and 673 functional ones, mostly between queue entries on
different gates.

Three changes got the tree through: the SRAM clock pins leave the clock net
before the tree and each gets a buffer of its own on the register tree
after it, the hold margin is 6 ps, and hold repair may use the kit's delay
cells (HB*xp67, barred by the platform with every xp cell). Hold then took
1,849 buffers, and the tree stage ended at +12.5 ps setup and +5.5 ps hold
on placement parasitics. The global route had no overflow, and detailed
routing ended with no violation after 42 minutes on 6 threads.

Signoff
-------

::

   SIGNOFF FAIL cls_bank (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical, record
   fail hold/func/FF: -0.023521 ns (at least 0), req_data[56] to g_queue[0].u_queue.in_data[56]$_DFF_P_/D; 56 of 13226 endpoints miss
   fail slew/func/SS: 21 pins over; worst input396/A 0.4099 ns (at most 0.32), hold6851/Y 0.403 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.069502 ns (at most 0.04165), g_queue[0].u_queue.in_data[134]$_DFF_P_/CLK at 0.4566, mean 0.3871; 65 of 610 port registers over
   fail slew/func/TT: 260.28 ps (at most 60), g_queue[2].u_queue.popped_select[4]$_DFF_P_/CLK; 1171 of 6129 pins over
   fail drop/VDD: 0.509 % (at most 0.5), 3.56 mV
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[8], cfg_addr[9]

========================== ================
Figure                     bank-11
========================== ================
Setup slack, SS            +38.5 ps
Hold slack, FF             -23.5 ps (56 endpoints)
Clock latency, mean (SS)   387 ps
Clock skew (SS)            142 ps
Power (TT, workload)       53.0 mW, 50.5 mW of it in the SRAMs
IR drop                    0.54% over the 18 M6 pin shapes
Routing and DRC            clean
LVS                        clean (traced metal; the kit has no LVS deck)
Cells placed               25,244
========================== ================

Setup passes at every corner. The hold misses are input paths from the
request pins, whose registers the tree clocks up to 70 ps after the mean
arrival that the port budgets count from, and the same registers fail the
port skew check. The clock slew misses lie on leaf nets of the queue
entries' gates: a BUFx12 with 12 loads read 228 ps once routed, against
about 100 ps estimated at placement. The drop was computed from the 18 M6
pin shapes alone; the real feed points are the top's via stacks
(``flow/scripts/partition_feeds.tcl``). The unread address bits are now
allowed with their reason.

The tree of bank-11 also held 157 SLVT dummy loads, which the project's own
layout check caught. bank-12 repeats the tree with SLVT barred from it and a
stronger buffer at each SRAM, and adds the ECO stage for the hold and slew
misses.

bank-12
-------

bank-12 repeats the tree with SLVT barred from it (the project's layout
check then passes, 26 of 26) and a BUFx16f at each SRAM, and the whole
signoff run was repeated with the partition's real feed points.

::

   SIGNOFF FAIL cls_bank (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record
   fail hold/func/FF: -0.025391 ns (at least 0), req_data[389] to g_queue[2].u_queue.in_data[91]$_DFF_P_/D; 42 of 13226 endpoints miss
   fail slew/func/SS: 7 pins over; worst input58/A 0.4086 ns (at most 0.32), hold5446/Y 0.4071 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050816 ns (at most 0.04165); 40 of 610 port registers over
   fail slew/func/TT: 209.73 ps (at most 60); 1078 of 6129 pins over
   fail drop/VDD: 0.72514 % (at most 0.5), 5.08 mV at sram_clkbuf_g_row_1_u_sram_u_macro_clk
   fail drop/VSS: 0.76329 % (at most 0.5), 5.34 mV at sram_clkbuf_g_row_1_u_sram_u_macro_clk
   error run: runs/signoff.csv has no row for cls_bank: run once with --record, and commit it

========================== ================ ================
Figure                     bank-11          bank-12
========================== ================ ================
Setup slack, SS            +38.5 ps         +13.0 ps
Hold slack, FF             -23.5 ps (56)    -25.4 ps (42)
Slew misses (SS)           21 pins          7 pins
Port registers over        65 of 610        40 of 610
Clock-pin slew over 60 ps  1,171 pins       1,078 pins
IR drop                    0.54% (pins)     0.76% (feeds)
SLVT clock cells           157              0
========================== ================ ================

The clock report on the routed bank (``scripts/clock_report.sh`` with the
flow's own extraction) reads a mean register arrival of 406 ps at SS and 240
ps at FF, a spread of 153 and 110 ps, and the SRAMs 30 ps after the mean. The
scan flush passes on the routed bank (23 chains of 266 to 267). With the
real feed points the drop is higher than over whole pin shapes, since the
stacks stand 10.75 um apart along each M6 strap; the worst is at the SRAM
clock buffers on the north edge.

What bank-12 leaves open stands in ``signoff/pending``. The next changes are
a tree with less spread between the clock gates' branches, which would also
relieve the hold, port-skew and slew items, and a look at the grid over the
macro row.
