top-16 and top-17: the walker crossing, the pin edges and the key slice
=======================================================================

Both runs are placed, built and routed on bank-14's and walker-15's routed
views, on 8 threads. They take up three findings of top-15's signoff run.

Clock nets across the walker
----------------------------

In top-15, 143 of signoff's 305 router markers were M6 shorts of two clock
nets across the walker. The tree builder's branch points fell on the walker,
and the legalised buffers stood in one channel while their loads stood in
the other:

::

   clknet_3_3_1_clk_regs: clkbuf_3_3_1_clk_regs/Y (336.42, 160.38) -> wire1546/A (199.53, 106.92)
   delaynet_30_clk:       delaybuf_30_clk/Y (336.42, 134.19) -> u_fanout0.g_port[0..1].u_gate.u_icg/CLK (195, 136)

Over the walker only M7 is free, and it is vertical. After the tree, each
load of a clock net whose driver stands in the other channel now moves to
the clock net of its own side, with the same root, whose driver's arrival is
nearest the load's own, and buffers left without loads are removed
(``flow/cls_top/cts_repair.tcl``). On top-15's tree database this moved the
four loads above, each within 12 ps of its arrival. In top-16 and top-17 it
moved one clock gate input each (0.4 and 4.9 ps off). A new item of the
layout check fails where a clock net has pins in both channels beside the
walker: it fails on top-15 (3 nets) and passes on top-16 and top-17.

Pin edges
---------

The rest of top-15's markers stood at the banks' pin edges (x = 190.3 and
347.2 um), where a pair of the top's M5 straps ran along each edge and the
M6 straps of the channels ended against the pins. top-16 moved the M5
straps by their offset instead, which cleared the pin edges but put four
stack landings on two kept M7 tracks at the north edge (the layout check's
reserved-track item failed on top-16's routed top). top-17 keeps the stock
offset and gives every partition grid a halo of 1 um on its east and west
edges, so the top's straps stop 1 um short of the pin edges and the M6
straps of the channels end 2.5 um from them. Its floorplan passes the
reserved-track item.

Key slice
---------

top-15's worst setup path ran from ``key_valid`` into the key slice's clock
gate enables (-124.0 ps), since the tree clocks a gate about 290 ps ahead
of the registers that the port budgets refer to. top-16 replaced the gates
by enable flops with the same enables. That cost a third level of logic
ahead of the slice registers, so the region script, which pulled two levels
of drivers into the slice's region, left the port buffers where the placer
had put them (up to 156 um from the ports): the placed wire length rose from
213,000 to 295,000 um and the global route overflowed 52,980 times. The
slice regions now pull three levels (``flow/cls_top/regions.tcl``), which
brought the wire length back to 214,000 um. top-16's signoff still read
-28.2 ps from ``key_valid`` into the enables, on 188 endpoints, so top-17's
slices load on registered state alone: the output register whenever it may
advance and the skid register whenever it is empty (top RTL 7, bench 16 of
16, coverage as before).

Port register arrivals
----------------------

After the tree, a port register clocked more than 15 ps ahead of its
clock's mean arrival gets buffers on its clock pin, a stage a round
(``flow/scripts/port_skew.tcl``). On top-15's tree it would have delayed 307
early registers; on top-16's and top-17's trees it found 2 and 1, and left
176 and 213 late ones, which it does not treat.

Flow
----

========================== ================ ================ ================
Figure                     top-15           top-16           top-17
========================== ================ ================ ================
Placed WNS at SS           -6.2 ps (top-8)  -75.9 ps         -0.6 ps
Tree, setup after repair                    -88.7 ps         -31.0 ps
Hold cells, tree           1,889            1,349            1,394
Global route overflow      897              474              181
Global route WNS                            -50.2 ps         -0.02 ps
Router violations, end     260 (6th round)  12 (24th round)  0 (7th round)
Flow's last WNS            -63.3 ps         -38.7 ps         -53.7 ps
Flow's last TNS            -1.89 ns         -4.40 ns         -0.32 ns
========================== ================ ================ ================

top-16's 12 router violations are one register clock net that reaches
into bank2's pin edge at y = 45.9 and 54.5 um, and three M4 spacings at the
same edge. top-17 routed clean in its seventh round, in 10 minutes.

Signoff of top-16
-----------------

top-16's whole signoff run was stopped once top-17 was routed, after its
timing, clock, layout, IR, LVS and function parts; its RTL and equivalence
parts had by then read the RTL of top-17 and fail for that reason only, and
its DRC and mutant parts did not run.

========================== ============ ============
Figure                     top-15       top-16
========================== ============ ============
Setup at SS                -124.0 ps    -28.2 ps
Setup endpoints, TNS       48, -0.93 ns 188, -1.82 ns
Output setup at SS         -22.3 ps     -40.4 ps
Hold, worst                -14.2 ps FF  -19.6 ps FF
Port registers over 41.65  359 of 376   87 of 417
Router markers (signoff)   305          12
LVS shorts                 2            1
IR drop VDD / VSS          5.85 / 7.84% 5.84 / 7.84%
========================== ============ ============

Late port registers
-------------------

Moving a late port register up the tree, onto the net ahead of its leaf
buffer, was tried on top-17's tree database and left out. It moved 40
registers, and the late registers' summed offset rose from 5.8 to 6.3 ns
and the worst from 40.6 to 57.8 ps, since the mean moved with them and the
buffers ahead took their load. On the tree's placement estimate the worst
late port register read 40.6 ps, against 92.6 ps in signoff on the routed
top, so that estimate does not show the miss.

Signoff of top-17
-----------------

top-17's whole signoff run (``build/so_top17``), against top-15's:

========================== ============== ==============
Figure                     top-15         top-17
========================== ============== ==============
Setup at SS                -124.0 ps      -53.7 ps
Setup endpoints, TNS       48, -0.93 ns   6, -0.08 ns
Output setup at SS         -22.3 ps (3)   -33.2 ps (12)
Hold, worst                -14.2 ps FF    -15.9 ps SS (45)
Port registers over 41.65  359 of 376     54 of 376
Pins over the slew limit   15 at SS       9 at SS
Router markers (signoff)   305            0
DRC markers                61             5
LVS                        2 shorts       clean
IR drop VDD / VSS          5.85 / 7.84%   5.85 / 7.84%
Mutants caught, all        27 of 30       28 of 30
========================== ============== ==============

The worst setup path now runs from the result slice's ``in_ready`` register
into the walker's ``res_ready`` input, and the output misses from the
result slice's data registers: those registers are clocked up to 93 ps
after the mean arrival. The key inputs meet. The hold misses are the
walker's request outputs into bank 2's fan-out registers at SS. Flat
timing on top-17, walker-15 and bank-14 reads -119.6 ps setup and -57.6 ps
hold at SS in func (top-15: -174.3 and -65.1 ps), +71.8 and -25.2 ps at FF,
and -18.9 and -13.3 ps hold in shift. The layout check passes 37 of 37 on
top-17, the scan flush runs all 136 chains, and every one of the 14
planted layout faults fails its item.

The deck's five markers on top-17 are V6 spacings under 45 nm in the grid's
via stacks in the channels beside the south banks (x = 190.7, 196.5 and
341.6 um, y = 53 to 57 um), where the halo now ends the channels' M6
straps; they were read on the 238 of 1,188 windows that the deck samples.
