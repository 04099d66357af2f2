walker-12 and walker-13: the changed receipt and threshold logic
===============================================================

walker-12 is the first walker with the receipt registers of each port's
slots and the stop-threshold lookup in the hash stage (both from
walker-11's signoff, ``runs/walker-11.rst``), and with M5 straps at a
3.6 um pitch, so that every register file channel meets a VDD and a VSS
strap. Each of the five channels now holds one or two straps of each net
(read off the floorplan); at 5.4 um the channel at x = 102 um had none of
VSS.

Placement
---------

walker-12 placed 7,426 um2 of cells over 14,429 um2 of rows, 51.5%
against the 53% that the specification sets at RTL freeze (the check allows
one point either way). The RTL change removed most of the placement
repair's buffering on the old receipt paths. The outline was lowered by
twelve rows to 133.00 x 174.69 um, and walker-13 placed at 52.8% (7,392 um2
over 14,006 um2), with +4.2 ps setup and no TNS on placement parasitics
(walker-11: -1.8 ps).

Clock tree
----------

The tree stage of walker-13 failed twice in the detailed placement after
hold repair:

::

   repair_timing -setup_margin 0 -hold_margin 30 -repair_tns 10 -max_buffer_percent 40 -verbose
   [INFO RSZ-0046] Found 11353 endpoints with hold violations.
   Total Placement Failures:        140
   [ERROR DPL-0036] Detailed placement failed.

At 30 ps the hold cells took 6.3% of the area, and at 6 ps (walker-11's
margin, set again for the walker) 2.6%, which still left 68 cells without a
site. 65 of those 68 stood between 35 and 45 um across and 150 and 170 um
up, in the channel east of port 0's descriptor SRAM, where the descriptor
write data pull the configuration registers. Setup repair on the tree
reached -34.7 ps (TNS -2.5 ns), against walker-11's -48.1 ps (TNS
-3.0 ns).

walker-14 adds a soft placement blockage over that channel at the
floorplan, so the global placer keeps the configuration registers out of
it and the buffers of the SRAM pins and the repairs can still be placed
there.

walker-14
---------

With the blockage the tree stage passed: setup repair on the tree ended at
-0.1 ps, and hold repair at the walker's 6 ps left +6.0 ps, both on
placement parasitics. The global route overflowed 971 times (walker-11:
680), and on its parasitics the flow read -265.1 ps:

::

   Startpoint: g_port[1].u_port.read_sub_next[5]$_DFF_P_
   Endpoint: g_port[1].u_port.threshold_met$_DFF_P_
   [INFO FLW-0009] Clock clk slack -265.140

This is the moved lookup itself. The decoded subtable number fans out to
the 64 entries of the best-rule-ID table among the configuration
registers, and the selected word comes back across the walker to the
port's hash register, so the path is mostly wire, which the placement
estimate (-0.1 ps) did not see. No repair runs after the global route in
the walker (DPL-0036 in walker-11), so this figure goes on to routing.

The detailed router converged more slowly than walker-11's, one round
every three to five minutes on 6 threads (violations after each round
from the fourth on: 4,303, 2,843, 2,402, 2,003, 1,818, 1,567, 1,324, 1,095,
913, 742, 597, 506, 393, 301, 300, 203, 184, 174, 171, 165). It had not ended when the runs
were stopped, so walker-14 has no signoff run.
