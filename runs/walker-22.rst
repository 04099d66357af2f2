walker-22: the fresh-route ECO with the global route's repair
==============================================================

walker-22 is ``make walker-eco`` at commit bfc9b53: walker-21's ECO
(``runs/walker-21.rst``) on the same routed database and extraction, with
one change. The flow's repair after the new global route stays in
(``SKIP_INCREMENTAL_REPAIR`` no longer set), so that the nets that the new
global route sends on detours are repaired on its estimate before the
detailed route. 8 threads.

=============================== ================================ ================================
Stage                           walker-21                        walker-22
=============================== ================================ ================================
ECO edits                       1,799 cells added or changed     the same (the same inputs)
Global route overflow           834                              834 (the same route)
Repair after the global route   left out                         26 slew buffers in 15 nets, 54
                                                                 cells resized, 17 buffers, 59
                                                                 hold cells; -5.2 ps on its
                                                                 estimate
Detailed route                  0 violations, 43 min             1 violation (M3 spacing between
                                                                 ``VSS`` and ``net10593`` at
                                                                 20.25, 49.66 um), 50 min
Setup at SS, flow's final       -196.7 ps (TNS -5.50 ns)         -76.3 ps (TNS -2.67 ns)
report
Whole stage                     62 min                           72 min
=============================== ================================ ================================

The repair on the global route's estimate took the worst path from -196.7
to -76.3 ps, but the routed design still reads 71 ps worse than the
estimate. The worst path now runs from ``match[20]`` through a BUFx5 that
drives 23 loads on 49 fF of wire, a MAJx2 on 26 fF and a NAND2x2 on 31 fF
into the enable of ``g_slot[60]``'s best-rule clock gate, whose setup time
at 272 ps of input slew is 96 ps. The routed wires carry more capacitance
than the global route's estimate gave them, on nets that the repair on the
estimate had let stand.

signoff was not run on walker-22: its routed database went straight to the
second ECO pass (walker-23), which repairs on signoff's extraction of it.

Second pass (walker-23)
-----------------------

``make walker-eco2`` at commit 39ba645 on signoff's extraction of walker-22
(``build/so_walker_eco``). Its ECO met its own timing by sizing, Vt and pin
swaps alone (+5.1 ps at SS, 411 cells resized, hold +8.0 ps with 2 hold
cells, 9 more clock nets split, 680 cells added or changed) and sent 1,756
nets to the router among the kept wires. The first attempt stopped on a pin
without an access point (``g_slot[21].u_slot.best[6]`` SE), the second,
with 1,930 nets, on another (``u_config.g_best[49].best[14]`` D) at 70% of
its first round with 43,434 violations. One run of the pass was killed by
the machine's memory limit while four other runs shared it; the rerun of
the second attempt was stopped, since it could not finish within the
session. The walker's final views stay walker-22's.

Stage marks set by hand
-----------------------

The walker's ECO mark was made current by hand twice, after changes to
``flow/scripts/eco_timing.tcl`` that its first pass does not reach: the
retry after leftover route violations (the fresh route leaves the script
before it routes) and ``ECO_SETUP_SIZING_ONLY`` (unset for the first pass).
Once ``make walker-eco2`` had started the first pass again on that key
change, relinked the walker's views to the routed database and emptied
``build/so_walker_routed``; it was stopped before any result was removed.
