top-28 and top-28f: both tops with the 40 ps clock offset, on the walker's clock-tree views
===========================================================================================

Both tops are built by ``make top-eco2`` from synthesis through both ECO
passes, at commit dcd3214, 8 threads each, side by side with walker-27's
route and the banks' signoff runs, on bank-21's and bank-21f's views. They
are the first tops with two constraints of that commit:

* the paths between ``clk`` and ``aclk`` carry 40 ps more setup and hold
  uncertainty in each direction (65 ps and 50 ps), for an offset of up to
  40 ps between the two clock pins, which the integration notes now
  require of the chip;
* the top's first ECO moves port registers more than 30 ps late at SS to
  earlier leaf nets (``ECO_PORT_LATE``), for top-27f's port skew miss.

The walker's routed views did not exist when the tops started, so they ran
on walker-27's clock-tree database (``ABSTRACT_STAGE_cls_walker=cts``, its
clock figures written by hand from that database with
``scripts/clock_report.sh``, ``-o`` on the walker's marks). Their first
attempt stopped at the GDS merge, which reads the walker's GDS, and went on
from there once walker-27 was routed. These tops are therefore not the
tops that are handed off: they are built again on the walker's final views.

Stages (the flow's own reports)
-------------------------------

=============================== =================== ===================
Stage                           top-28              top-28f
=============================== =================== ===================
Placed (ps)                     -44.1 (TNS -1,366)  -124.5 (TNS -2,323)
Global route after its repair   +1.4, hold +6.1     +0.1, hold +6.0
Global route overflow           0                   0
Routed (ps)                     -26.1 (TNS -53),    -52.3 (TNS -861),
                                hold -5.5           hold -9.3
Router violations               0 (8 rounds)        0
First ECO                       412 cells (349      429 cells (343
                                added), 841 nets,   added), 1,480 nets,
                                10 early port       22 late result slice
                                registers delayed;  registers moved 7 to
                                clean               8 ps earlier; clean
                                                    at the second attempt
Second ECO                      20 cells, 42 nets;  41 cells, 94 nets;
                                clean               clean
Flow's report after the second  +5.9 ps, hold +2.6  +4.2 ps, hold +3.0
=============================== =================== ===================

Signoff (logic, timing and layout groups)
-----------------------------------------

``signoff run signoff/cls_top.toml --only timing,logic,layout -j 4``, and
the same for ``cls_top_final``. Function, decks and project groups were not
run.

=============================== ======================= =======================
Item                            top-28                  top-28f
=============================== ======================= =======================
Verdict                         PARTIAL, 19 of 19 run   FAIL: slack, clocks,
                                groups pass             electrical; 16 pass
Setup at SS                     +5.5 ps                 -2.3 ps on 4 of 211
                                                        output endpoints
                                                        (``out_data[35]`` to
                                                        ``res_tag[18]``)
Hold at FF                      +1.0 ps                 +0.1 ps
Slew at SS                      met                     4 pins over 0.32 ns
                                                        (0.337 ns)
Port skew                       28.2 ps                 25.2 ps (top-27f:
                                                        41.7 ps at FF)
Clock-pin slew at TT            25.7 ps                 40.2 ps
IR drop                         0.42%                   0.43%
Power                           6.83 mW                 6.81 mW
=============================== ======================= =======================

top-28's decks group (``--only decks -j 4``) was run after the others: LVS
passes (7 of 7 items, 1,061 s) and DRC passes (3 of 3 items, 3,789 s). With
the other groups, every group of top-28 but function and project has passed
on these views. top-28f's decks were not run.

top-28f's clocks group failed only on its pending row for port skew, which
no longer misses; the row is removed. Its output setup and slew misses are
listed as pending.

Paths between the clocks
------------------------

The worst paths between ``clk`` and ``aclk`` in signoff's reports, with the
offset's uncertainty:

=============================== ======================= =======================
Path                            top-28                  top-28f
=============================== ======================= =======================
Hold at FF, ``rst_n`` into      +3.0 ps                 +10.5 ps
``u_axi``'s ready flags         (``axi_awready``)       (``status_reset``)
Hold at FF, ``op_ack`` into     +7.2 ps                 +5.6 ps
``u_axi``
Setup at SS, ``op_ack`` into    +29.1 ps                +9.5 ps
``u_axi``'s read data
Setup at SS, ``rst_n`` into     +24.2 ps                not among the worst
``status_reset``                                        (above +25.7 ps)
=============================== ======================= =======================

``op_ack`` is ``u_config.op_ack``. No path from ``aclk`` into ``clk`` is
among the worst paths of either report.

Flat timing of top-28
---------------------

``scripts/flat_timing.sh`` at commit c4be642 on top-28 with walker-27's
routed netlist and parasitics (before its ECO) and bank-21's. The SRAMs now
take the partitions' derates: each type's read arc reads 239.8 ps with
them and 218.0 ps with the late derate at 1.0 (``rd_out[95]`` of
``u_walker/g_port[0].u_port.u_desc``, ``rdata_out[14]`` of a key register
file, ``rd_out[40]`` of bank 0's row SRAM and ``rd_out[59]`` of its node
SRAM), a factor of 1.100.

In shift the registers behind clock gates had had no clock arrival (34,200
of them): OpenSTA passes no rising edge through a gate whose SE is held at
1. scan_en is now left free in the flat shift run, with its own paths taken
out, and the figures below include those registers.

=============================== ======================= =======================
Flat run                        top-28                  top-28f
=============================== ======================= =======================
func SS setup                   -55.6 ps (walker:       -55.6 ps (the same
                                ``pick_onehot[11]``     path)
                                into port 0's
                                descriptor SRAM)
func SS hold                    +1.7 ps                 -9.6 ps (walker
                                                        requests into the
                                                        fan-out registers)
func FF hold                    -11.9 ps (key inputs    -13.2 ps (walker
                                into the key slice)     requests into the
                                                        fan-out registers)
shift SS hold                   -8.0 ps (``scan_in``    -9.6 ps (walker
                                into the walker)        requests)
shift FF hold                   -23.1 ps (``rst_n``     -13.8 ps (key
                                into ``u_axi``'s ready  inputs)
                                flags)
=============================== ======================= =======================

The walker's paths and the walker-to-fan-out hold come from timing the
tops, built on the walker's clock-tree views, with its routed netlist. The
key and reset inputs are timed here against the mean of every register of
the block, and in the top's own run against the top's registers. The
clock arrivals are in the integration notes' clock table.
