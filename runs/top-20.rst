top-20: the first routed top of the near-2:1 die
================================================

top-20 runs the top of top-19 from synthesis to GDS on routed partition
views: bank-16 after its ECO, and walker-17 as routed (its ECO did not
finish). Abstracts and clock figures were written from those databases, one
Liberty corner a session, into a build folder of the run's own. 6 threads.

============================ =============================
Stage                        top-20
============================ =============================
Placed WNS / TNS (ps)        -61.7 / -748
Tree setup / hold (ps)       -14.2 / -0.1
Global route overflow        685
After its repair (ps)        -5.9, TNS -5.9
Detailed route               24 rounds, 2 h 29 min
Router violations left       241
============================ =============================

(Flow figures at SS on its own estimates.) The placed miss is inside the
configuration master (``select_kind`` into ``cfg_addr``), whose registers
are now spread over the region under the walker; the tree's repair took it
out. At the tree stage the partitions came within 16 ps of the top's mean
(783.9 ps at SS) except bank 3, which the tree clocked 46 ps late; such a
partition is now reconnected before alignment, which top-20 did not yet
have. The tree's worst path was ``res_ready`` into the result slice.

Routing
-------

The router's violations fell to 273 by round 21 and ended at 241, 211 of
them within 20 um of (300, 80) um and 20 more beside it: the east channel at
the height of bank 3's request pins. The bank's 447 ``req_data`` pins stand
within 28 um of its edge on consecutive M4 and M6 tracks, and the walker's
request pins face them at the same heights, so the fan-out registers
between them get every track of that band:

::

   violation types: Lef58EolKeepOut 103, Short 45, Metal Spacing 43,
                    Lef58SpacingEndOfLine 30, Lef58CutSpacingTable 19
   at the 20 um cell (300, 80): 211 of 241

The same band of the other three channels routes with a few violations at
most. The fix is in the bank's pin plan (the request pins spread over more
of its edge, the walker's bank pins following them), which reruns every
level.

Signoff
-------

Signoff's timing groups ran on the routed database as it stands
(``--only parasitics,corners,slack,clocks,electrical``), with the
partitions' routed views:

======================== ===================== =====================
Figure                   top-17 (old die)      top-20
======================== ===================== =====================
Setup at SS              -53.7 ps (6)          -25.1 ps (38, TNS -0.33 ns)
Hold at SS / FF          -15.9 ps (45) / -3.2  -4.3 ps (1) / -22.6 ps (44)
Output setup / hold      -33.2 ps / met        met / -1.6 ps at FF (1)
Port registers over      54 of 376 (92.6 ps)   39 of 374 (98.4 ps)
Clock-pin slew at TT     2 pins, 120.8 ps      1 pin, 123.2 ps
Slew pins over at SS     9 (0.378 ns)          91 (0.431 ns)
======================== ===================== =====================

The worst setup path runs from the key slice into the walker's
``key_data`` pins, and the worst hold paths from bank 1's return registers
into the scan inputs of its fan-out registers. The layout groups (DRC, LVS,
routing), IR drop, the function groups, flat timing and the project's own
top checks were not run on top-20, since its route is not clean.
