bank-4: scan enable left unbuffered
===================================

bank-3 met setup with 139 ps and 50.9% utilization, but its placement report
showed the scan enable unbuffered:

::

   Pin                                    Limit    Slew   Slack
   g_queue[1].u_queue.g_entry[3].entry[18]$_DFF_P_/SE  320.00 33408.96 -33088.96 (VIOLATED)
   scan_en                               320.00 33366.74 -33046.74 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis. The port
buffering and ``repair_design`` both skip a net under case analysis, so the
7,104 scan enable and clock gate test pins hung on the input port. Sign-off
would have found it in the shift mode.

The fix is in the flow, not in the SDC: the scan swap step, which connects
every SE pin, removes the case analysis from the flow's copy of the
constraints. Sign-off still reads the SDC as written, with ``scan_en`` low in
``func`` and high in ``shift``. bank-4 has a buffer tree on ``scan_en`` and no
slew, load or fanout violation.

============ ============ ============
Figure       bank-3       bank-4
============ ============ ============
Worst slew   33,409 ps    within limit
Cells        22,514       22,665
Cell area    4,037 um2    4,052 um2
Utilization  50.9%        51.1%
WNS          +138.9 ps    +136.1 ps
============ ============ ============

The 15 um2 of buffers took the utilization past the 1-point tolerance of the
floorplan check, so bank-5 is 0.81 um taller.
