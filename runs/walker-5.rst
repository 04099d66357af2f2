walker-5: placed walker meets its targets, but does not route
=============================================================

walker-5 places the walker-4 netlist with the pin bands set from the bank
height (97.47 um) and the walker's own height. It passes all 69 items of
the floorplan check, the CI report checks and signoff's early run on the
placed database (``SIGNOFF PARTIAL``), and setup is within 1% of the period:

::

   PASS utilization 52.6% (7651 um2 of cells over 14542 um2 of rows), target 53.0%
   worst slack max -3.73
   tns max -8.09
   worst slack min -12.71
   Startpoint: g_port[2].u_port.pick_onehot[19]$_DFFE_PP_
   Endpoint: g_port[2].u_port.threshold_value[1]$_DFF_P_

The worst path is the one of walker-4, 19 cells from the slot select to the
threshold, now 3.7 ps short.

The global route of the placed walker, stopped after 20 passes, leaves
overflow on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              441452        356399           80.73%            10 /  2 / 22901
   M3              605949        574233           94.77%             3 / 44 / 59714
   M4              466599        379198           81.27%            18 /  3 / 34934
   M5              518821        422590           81.45%             2 / 42 / 58931
   M6              395092        307445           77.82%            10 /  2 / 20592
   Total          2427913       2039865           84.02%            43 / 93 / 197072
   [INFO GRT-0018] Total wirelength: 1457385 um

The walker has 1.46 m of wire in 23,700 um2 of core, 61 um of wire a square
um, where the bank has 14. The demand is 84% of every track from M2 to M6, so
this is not a hot spot that a better macro position would clear. Most of the
overflow lies west of the middle, over and around the descriptor SRAMs
(x 22 to 66 um, y 30 to 120 um), where the pins of banks 0 and 2 and the keys
come in and only M5 and M6 pass over the SRAMs.

Nothing in the flow has been changed for this yet. The utilization target
of 53% and the M1 to M6 limit of the partitions both stand, so the wiring
has to come down in the RTL (the 64-way slot selects of each port and the
response fan-in to the slots), or the target has to be reviewed. Global
placement also spent 26 minutes on its routability passes:

::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.6817
   [INFO GPL-1014] Final placement area: 12736.93 (+72.42%)

A wider outline does not clear it
---------------------------------

To see whether area alone would route the walker, we placed the same netlist
once more in a 153.31 x 183.33 um outline (``DIE_AREA`` and ``CORE_AREA``
given to the flow on the command line, in a build folder of its own). It
read 43.1% utilization and -14.6 ps of setup, and its global route still
ended with overflow on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              736069        635491           86.34%             2 / 12 / 23158
   M5              616108        445268           72.27%             3 / 15 / 37601
   Total          2917576       2240060           76.78%            48 / 33 / 124459
   [INFO GRT-0018] Total wirelength: 1565929 um

20% more rows took the demand from 84% to 77% of the tracks and the overflow
from 197,072 to 124,459, while the wire grew by 7%. The walker would need
well over twice its outline to route at this wiring, so the fix has to come
from the RTL.
