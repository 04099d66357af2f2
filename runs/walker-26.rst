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
close by repair alone. The detailed route was still running when this
record was written (250 violations after its twelfth round, on a machine
shared with CI); its figures are not recorded here.
