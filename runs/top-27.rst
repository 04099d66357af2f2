top-27 and top-27f: both tops from synthesis on whole-outline abstracts
=======================================================================

Both tops are built by ``make top-eco2`` from synthesis through both ECO
passes, at commit 47bfbb2, 4 threads each, side by side (``-o`` on the
partitions' ECO marks only). The partitions' abstracts were written again
first (``make top-abstracts``) from bank-19's and bank-20f's ECO databases
and walker-22's, with one change: each obstruction of a partition's LEF now
covers the partition's whole outline on its layer
(``flow/scripts/abstract_view.tcl``). The writer had taken the extent of the
shapes on each layer, which moves with each route:

* the base bank's obstructions began 1.08 um inside its west edge, where its
  pins stand (the final bank's at 0.085 um). top-25's and top-26's ECO
  routes had each ended on one M4 spacing violation against bank 1's
  obstruction within 67 nm of that edge;
* the walker's top edge lay at 174.353 um in walker-20 and at 174.317 um in
  walker-22, inside an outline 174.69 um high, so top-26f, floorplanned on
  walker-20's LEF, failed signoff's macros check against walker-22's.

A first start of both was stopped by a command meant for the walker's ECO,
whose pattern matched their make lines; they were started again and went on
from the stage they had reached.

Stages (the flow's own reports)
-------------------------------

=============================== =================== ===================
Stage                           top-27              top-27f
=============================== =================== ===================
Placed (ps)                     -44.4 (TNS -1,375)  -124.3 (TNS -2,357)
Global route after its repair   -0.03               +0.44
Global route overflow           0                   0
Routed (ps)                     -9.5 (TNS -15)      -79.8 (TNS -915)
Router violations               0                   0
=============================== =================== ===================

top-27f's routed worst path runs from ``u_config.op_ack`` (clk) into
``u_axi.op_index[3]`` (aclk), through a NAND2x1 that drives 19.5 fF.

ECO passes
----------

=============================== ======================= =======================
Pass                            top-27                  top-27f
=============================== ======================= =======================
First: partition alignment      one buffer, bank 3      one buffer each, banks
                                                        0 and 3 and the walker
First: early port registers     68 buffers              3 buffers
First: slew, hold               288 buffers, 131 hold   397 buffers, 1 hold
First: cells changed, nets      736 (528 added), 1,936  521 (420 added), 984
First: route                    clean at the third      clean at the first
                                attempt (two stops on   attempt
                                pins without an access
                                point, DRT-1231)
Second: cells changed, nets     61 (19 added), 124      56 (50 added), 109
Second: route                   clean                   clean
Flow's report after the second  +5.8 ps, TNS 0          +5.8 ps, TNS 0
=============================== ======================= =======================

Signoff groups
--------------

``signoff run`` of every group but function and levels (placement, size,
structure, design, grid, parasitics, routing, slack, electrical, corners,
constrained, clocks, exceptions, sdc, lvs, ir, drc), 3 threads, on
3bdcf08's configuration, and then the macros group alone. Setup at SS
+5.8 ps in both, hold at FF +2.5 ps (top-27) and +4.2 ps (top-27f); DRC
took about an hour of each run:

=============================== ======================= =======================
Group                           top-27                  top-27f
=============================== ======================= =======================
slack                           every item met; failed  every item met; failed
                                only on the stale rows  only on the stale
                                of top-24's setup miss  output setup row
electrical                      met; failed only on     pass
                                top-24's stale slew row
clocks                          pass                    port skew at FF: 4 of
                                                        374 port registers over
                                                        41.65 ps,
                                                        ``u_result_slice.skid_valid``
                                                        41.7 ps late
macros                          pass                    every item met; failed
                                                        only on the stale LEF
                                                        row
routing, LVS, IR, grid, sdc,    pass                    pass
corners, constrained,
exceptions, placement, size,
structure, design, parasitics
drc (sampled windows)           no marker; failed only  pass, no marker
                                on top-24's stale V6
                                row
=============================== ======================= =======================

The stale rows are removed from the pending list, and the final top's port
skew miss is listed. The top's first ECO now moves port registers more than
30 ps late at SS to earlier leaf nets (``ECO_PORT_LATE = 30``), which it had
not done; no top has been run with it yet.

Both tops stand on walker-22's views, and walker-22 is not signed off, so
neither top can pass its levels check; the tops are repaired again on the
walker's final views.

Flat timing of top-27f
----------------------

``scripts/flat_timing.tcl`` in sta, one mode and corner a run, on
top-27f's second ECO pass with bank-20f's and walker-22's final netlists
and extractions (the final top's view links were set back to its second
pass, which a stopped ECO start had pointed at its routed database):

=============== ============ ============ =================================
Mode, corner    Setup (ps)   Hold (ps)    Worst
=============== ============ ============ =================================
func, SS        -67.7        +14.8        setup inside the walker,
                                          ``g_receipt[0].g_bank[0].match[20]``
                                          into ``g_slot[60]``'s clock gate
func, FF        +155.7       -13.2        hold, ``key_data[47]`` into the
                                          key slice
shift, SS       +6,704.6     +22.7
shift, FF       +7,050.5     -15.9
=============== ============ ============ =================================

The mean register arrivals at SS lie between 806.2 ps (walker) and
858.6 ps (the top's own registers), 52.4 ps apart. Flat timing counts the
input budget of ``key_data`` from the mean of every register of the block,
and the top's own signoff from the top's registers, whose mean is later:
the key slice's hold, met by +4.2 ps in signoff, reads -13.2 ps flat
(top-26f: -21.1 ps).

