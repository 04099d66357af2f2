bank-14: 30 ps of hold margin on the tree, 6 ps at global route
===============================================================

bank-14 takes bank-10's placement again, with a hold margin of 30 ps for
the repair on the tree and 6 ps for the repair after the global route
(``runs/bank-13.rst``). The tree builder was given leaf clusters of at most
16 sinks within 25 um, which its log showed to be the values that it
already chose, so the tree came out the same and the arguments were
dropped again.

The repair after the global route found 131 hold endpoints and added 204
cells, and left -4.2 ps of setup on the global route's parasitics (bank-13:
-294.7 ps). Detailed routing ended with no violation.

Signoff
-------

::

   fail setup/func/SS: -0.020977 ns (at least 0), rst_n_q$_DFF_P_/QN to g_queue[1].u_queue.g_entry[3].u_gate.u_icg/ENA; 7 of 13226 endpoints miss
   fail hold/func/FF: -0.011709 ns (at least 0), req_data[134] to g_queue[0].u_queue.in_data[134]$_DFF_P_/D; 20 of 13226 endpoints miss
   fail slew/func/SS: 14 pins over; worst place2659/A 0.3585 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.079854 ns (at most 0.04165); 80 of 610 port registers over
   fail slew/func/TT: 238.17 ps (at most 60), g_queue[1].u_queue.in_data[110]$_DFF_P_/CLK; 1159 of 6129 pins over
   fail drop/VSS: 0.77614 % (at most 0.5), 5.43 mV at sram_clkbuf_g_row_1_u_sram_u_macro_clk (33.048, 96.12)

========================== ============ ============
Figure                     bank-12      bank-14
========================== ============ ============
Setup slack, SS            +13.0 ps     -21.0 ps (7 endpoints)
Hold slack, FF             -25.4 ps     -11.7 ps (20 endpoints)
Cell area                  4,350.8 um2  4,718.9 um2
Wire length                258,478 um   278,393 um
Port registers over 41.65  40 of 610    80 of 610
Clock-pin slew, TT         209.7 ps     238.2 ps
IR drop                    0.76%        0.78% (VSS)
Routing, DRC, LVS          clean        clean
========================== ============ ============

The larger margin halved the hold misses and cost 34 ps of setup on the
reset register's path into a queue entry's clock gate, and 8% of cell area
in delay cells. The clock figures are unchanged in kind: the tree builder
clocks the request-input registers up to 80 ps after the mean, so their
hold against the port budget and the port skew check fail together.

The same run's bench, coverage and mutants read a testbench that was being
changed at the time and failed in the ``flows`` test; they are run again on
the committed testbench.

The project's own checks on the routed bank-14: the layout check passes 26
of 26, the scan flush runs all 23 chains (266 to 267 flops), and the clock
report reads register arrivals from 330.8 to 497.7 ps at SS (mean 412.5,
spread 166.8 ps) and 195.8 to 320.6 ps at FF (spread 124.9 ps), against
the port-register limit of 41.65 ps that it is held to.
