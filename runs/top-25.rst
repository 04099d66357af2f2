top-25 and top-25f: port buffers at their ports, V6 cut spacing, hold cells on setup paths
==========================================================================================

top-25 and top-25f are ``make top-eco`` and ``make REVISION=final
top-eco`` at commit a95b634, 4 threads each, from synthesis on: the
partitions' abstracts were written again from bank-19's and bank-20f's ECO
databases and from walker-20's routed database (``-o`` on the partitions'
ECO marks, since the ECO script's text had changed under them without a
change of what it does for them; walker-20 had no ECO database). Three
changes, each at a cause that top-24 and top-24f showed:

* **Output port buffers at their ports** (``flow/cls_top/regions.tcl``,
  after global placement). In top-24 ``scan_out[62]``'s BUFx2 stood beside
  ``u_bank0``'s pin, 179 um from its port, and drove 34 fF of wire with 464
  ps of slew at SS: the placer sees the same wire length anywhere on the
  line from the driver to the port. 220 output buffers moved to their
  ports; the placement's repair then buffered the long input nets (878 slew
  misses, 1,642 buffers).
* **V6 cut spacing** (``flow/cls_top/tech_lef.sh``). The DRC deck's
  V6.S.1-2-3 wants 45 nm between V6 cuts, where the technology LEF's
  spacing table allows 34 nm, and the top is the only level routed on M7:
  its router put M6-to-M7 vias 40 nm apart (top-24: 23 markers, top-24f:
  16). The top reads a run-time copy of the LEF, generated in the build
  folder, whose V6 default spacing is 45 nm.
* **Delay cells on setup paths** (``flow/scripts/hold_trim.tcl``,
  ``ECO_HOLD_TRIM``). top-24's ``key_data[1]`` reached the key slice
  through two HB4xp67 (273 ps at SS) and missed setup by 40.3 ps, with 49.9
  ps of hold slack at FF. The ECO gives each delay cell on a setup miss the
  smallest size that keeps every path through it at the hold margin.

Stages
------

=============================== ================================ ================================
Stage                           top-25                           top-25f
=============================== ================================ ================================
Tree setup / hold (ps)          -4.0 / +6.0 (2,390 hold cells)   -7.4 / +6.0 (2,289)
Global route, after repair      +0.1 ps, no overflow             +0.3 ps, no overflow
Detailed route                  clean, 16 min                    clean, 18 min
Routed (flow's final report)    -21.7 ps (TNS -28 ps)            -33.2 ps (TNS -375 ps)
First ECO pass                  setup +5.9, hold +4.1 on its     setup +5.2, hold +4.0 on its
                                own timing; 1,311 nets rerouted, own timing; 995 nets rerouted,
                                **2 spacing violations left**    clean
                                (a scan net at bank 1's edge)
=============================== ================================ ================================

top-25's ECO stopped on its two violations: the recipe retried only a pin
without an access point. An ECO that ends with routing violations now
retries with those nets, and every net of the cells on them, routed again
(``flow/scripts/eco_timing.tcl``, FLW 1067).

Signoff of top-25f
------------------

The signoff groups other than function and levels (``--only``, 3 threads),
on top-25f's ECO database with bank-20f's and walker-20's views:

=============================== ================================ ================================
Item                            top-24f                          top-25f
=============================== ================================ ================================
Setup at SS                     -41.6 ps, 7 endpoints            -29.2 ps, 7 endpoints (TNS -105
                                                                 ps), ``u_config.op_err`` into
                                                                 ``u_axi.axi_rdata[10]``
Output setup                    met                              -2.5 ps (``res_tag[21]``)
Hold at FF                      -14.1 ps, 2 endpoints            -23.4 ps, 5 endpoints, the key
                                                                 slice's scan path into
                                                                 ``skid_data[97]``
Slew pins over 0.32 ns at SS    17 (0.388 ns), scan outputs      2 (0.323 ns), neither a port
DRC, 236 sampled windows        16 V6.S markers                  none (fails only on its stale
                                                                 pending row)
Clocks, IR, LVS, routing        pass                             pass
=============================== ================================ ================================

The port buffers and the LEF's V6 spacing cleared the scan-output slew and
the V6 markers. The hold miss is the ECO's own: the flow's extraction after
the ECO's route read -23.4 ps as signoff did, where the repair had left
+4.0. The capture register's leaf buffer (``clkbuf_leaf_18_clk_regs``)
lost its extraction in the same ECO, whose port-register pass had changed
that net's loads, so the repair timed the new clock net without wire. A
second ECO pass (``top-eco2``) now repairs on the extraction of the first,
with the clock passes left out. Tried on top-25f with setup repaired by
every move: it met its own timing, but cloned a NOR2x1 onto a new net that
had no extraction in the session, which then drove 17 fF of routed wire
with 275 ps of slew, and the flow's extraction read -56.2 ps into
``u_errors``' counters. Second passes now repair setup by sizing, Vt and
pin swaps alone (``ECO_SETUP_SIZING_ONLY``).
