walker-26: the second ECO pass with the corrected wire capacitance
==================================================================

walker-26 is walker-25's second ECO pass again (``make walker-eco2``, ``-o``
on the first pass's mark) at commit b54ac24, 8 threads, with one change:
the walker's global route repair reads each layer's and wire's capacitance
1.19 times the platform's (``CLS_ROUTE_CAP_SCALE``, ``runs/walker-25.rst``).
The ECO's own repairs on signoff's extraction of walker-22 are walker-25's
to the cell (753 cells added or changed), since only the route stage
changed.

Global route
------------

=============================== ================== ==================
Step                            walker-25          walker-26
=============================== ================== ==================
Capacitance read by the repair  platform's         1.19 times
Overflow                        839                795 (M5 598, M3
                                                   138)
Setup before the repair         (not read)         -128.4 ps, 285
                                                   endpoints under
                                                   the 20 ps margin
Slew repair                     22 buffers         40 buffers on 23
                                                   nets
Setup repair                    +20.3 ps: 58 cells -25.1 ps (could not
                                resized, 22        repair all): 820
                                buffers, 1 clone   cells resized (324
                                                   up), 237 buffers,
                                                   5 clones, 151 pin
                                                   swaps; 330 s
Hold repair                     9 cells            26 cells, -10.6 ps
                                                   left at a
                                                   descriptor SRAM's
                                                   write data
=============================== ================== ==================

On the corrected estimate the walker's worst path read -128.4 ps before
the repair, and the repair's sizing, buffering and cloning stopped at
-25.1 ps: on the walker's placement these paths do not
close by repair alone.

Route and the flow's final report
---------------------------------

=============================== ================== ==================
Item                            walker-25          walker-26
=============================== ================== ==================
Detailed route                  clean, 17 rounds   5 violations after
                                                   30 rounds (2 shorts
                                                   on M2 and M3, 3 M3
                                                   spacing, x = 20 to
                                                   26 um, y = 48 to 65
                                                   um)
Setup at SS (flow's report)     -51.9 ps, TNS      -27.0 ps, TNS -168
                                -1,088 ps, 68      ps, 14 endpoints
                                endpoints
Global route after its repair   +20.3 ps           -25.1 ps
against routed                  (72 ps apart)      (1.9 ps apart)
Hold, slew (flow's report)      2 endpoints, 31    1 endpoint, 8 pins
                                pins
=============================== ================== ==================

With the corrected capacitance the global route's estimate of the worst
path came within 1.9 ps of the routed walker's, where it had been 72 ps
apart, and the routed walker's setup miss halved. The worst path is still
``g_receipt[0].g_bank[0].match[20]`` into a far slot (``g_slot[60]``'s
step register). walker-26 has no signoff run: its route finished as the
work of this record ended, and its five router violations would fail
signoff's routing check. Its database stands as the walker's final views
in the build folder, where ``build/cls_walker/final.*`` link to it.
