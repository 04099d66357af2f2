walker-25: the second ECO pass through a fresh route, and the estimate's correlation
=====================================================================================

walker-25 is ``make walker-eco2`` (``-o`` on the first pass's mark) at
commit b27efe9, 8 threads, 66.5 minutes. The second pass repairs on
signoff's extraction of walker-22 (``runs/walker-22.rst``) as walker-24 did
(``runs/walker-24.rst``), setup by sizing alone at 10 ps of margin, and then
routes every net again through the flow's own route stages from a new
global route (``ECO_FRESH_ROUTE``), whose repair keeps 20 ps of setup margin
(``SETUP_SLACK_MARGIN``).

=============================== ==========================================
Step                            walker-25
=============================== ==========================================
ECO: port skew, clock slew      4 buffers; 9 clock nets split
ECO: slew, setup, hold          23 buffers; 503 cells resized (184 up,
                                319 to another Vt), +10.0 ps on its own
                                timing; 2 hold buffers
Global route overflow           839 (M5 621, M3 152), in a band at y = 120
                                to 130 um and at the west edge near y = 70
Global route's repair           +20.3 ps on the estimate: 58 cells
                                resized, 22 buffers, 1 clone, 9 hold cells
Detailed route                  clean after 17 rounds, 42 minutes, 13 GB
Flow's final report             -51.9 ps at SS (TNS -1.09 ns, 68
                                endpoints), hold 2 endpoints, 31 slew pins
=============================== ==========================================

walker-22 had read -76.3 ps (TNS -2.67 ns) in the same report. The worst
paths still run from the receipt banks' match registers into the far slots'
state and step registers and clock gate enables
(``g_receipt[0].g_bank[3].match[20]`` into ``g_slot[60].u_slot.state[3]``):
an OA221x2 on that path drives 37.7 fF to seven loads, 98.7 ps of wire
delay to the farthest.

Signoff of walker-25
--------------------

``signoff run signoff/cls_walker.toml -j 3`` (every group) at 6704f67's
configuration, on a copy of walker-25's database, GDS and netlist (``-D
build=``), so that the next pass could start: SIGNOFF FAIL, 23 groups
passed. Its clocks group failed on the pending row of walker-21's clock-pin
slew, under which nothing failed any more (the row is removed); the other
misses were open under their rows, which now carry these figures:

=============================== ===========================================
Item                            walker-25
=============================== ===========================================
Setup                           -51.9 ps at SS on 71 of 19,664 endpoints
                                (TNS -1.12 ns); +122.6 at TT, +174.0 at FF
Hold                            -1.6 ps at FF on one endpoint
                                (``u_config.g_word[0].word[2]`` into
                                ``u_config.in_data[25]`` SI); +2.4 at SS
Slew                            31 pins at SS (worst 0.365 ns at
                                ``scan_out[1]``), 3 at TT, 5 at FF
Port skew                       71.5 ps at SS on 19 of 1,386 port
                                registers (``u_config.g_best[10].best[15]``,
                                late), 3 at TT, 1 at FF
Clock-pin slew                  pass (55.9 ps at TT; walker-21: 120.9)
IR                              0.52% (3.6 mV), pass
Routing, DRC, LVS, equivalence  pass
Bench, coverage, mutants,       pass
gate-level simulation, power
Cells, power                    54,498 placed; 97.9 mW
=============================== ===========================================

Estimate against extraction
---------------------------

The global route's repair had left that path above +20 ps, so the estimate
that it read was compared with signoff's extraction of the routed walker:
the global route's database was loaded again, its parasitics estimated from
the guides (``estimate_parasitics -global_routing``, written as SPEF), and
each net's total wire capacitance set against signoff's SS extraction:

=============================== ========= =============== ==============
Estimated wire capacitance      Nets      Median ratio    90th percentile
=============================== ========= =============== ==============
1 to 5 fF                       11,314    1.127           1.288
5 to 10 fF                      3,478     1.194           1.322
10 to 20 fF                     3,418     1.195           1.319
20 to 40 fF                     455       1.180           1.299
=============================== ========= =============== ==============

The worst path's nets: ``_17234_`` 24.93 fF estimated and 31.89 fF
extracted (1.28), ``_17182_`` 19.05 and 24.00 (1.26), ``net11917`` 11.88
and 15.93 (1.34), ``_06738_`` 8.64 and 11.01 (1.27). On the estimate,
``g_slot[37].u_slot.state[3]`` read +20.1 ps; routed, -42.6 ps.

The walker's global route repair therefore reads capacitance 1.19 times the
platform's (``CLS_ROUTE_CAP_SCALE`` in its configuration, applied in
``flow/cls_walker/grt_pre.tcl``): the median of the nets from 5 to 40 fF.
Resistance was not compared. walker-26 runs the same second pass with it.
