walker-4: setup within 5%, the walker is congested
==================================================

walker-3 was stopped when the package changed. walker-4 is the walker RTL
with one best rule ID lookup a port pass (44,116 cells, 8,435 flops, 31
chains), in an outline of 133.00 x 183.33 um cut from walker-2's measured
growth. It met both floorplan targets and setup within 5% of the period:

::

   PASS utilization 53.1% (7725 um2 of cells over 14542 um2 of rows), target 53.0%
   worst slack max -25.37
   tns max -95.44

Setup repair started at -261 ps on 412 endpoints and ended with 8. The worst
path runs from a port's slot select to the stop test's threshold:

::

   Startpoint: g_port[2].u_port.pick_onehot[16]$_DFFE_PP_
   Endpoint: g_port[2].u_port.threshold_value[2]$_DFF_P_
   13 gates and 8 buffers, every cell SLVT; 798.4 ps of arrival against 773.1

It went to the RTL owner with the path of walker-2: both start at the 64-way
slot select of a port.

The walker is much more crowded in its wiring than the bank. Global
placement ran its routability passes to the end and inflated the cells by
83%, against a few percent in the bank:

::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.6339
   [INFO GPL-1014] Final placement area: 13512.74 (+82.92%)

Global placement took 27 minutes of the run. The global route of the placed
walker was still removing overflow after 14 extra passes (about a minute
each) and was stopped, so the congestion step now stops after 20 passes and
reports what is left.

Two changes followed. The bank became 4.6 um lower with a queue depth of 6,
so the walker's pin bands, which were set for 103.68 um banks, were 6 um off
and the floorplan check failed 355 pins. The bands now follow from the bank
height and the walker's own height, with its north edge level with the
banks'. walker-5 places the same netlist with those pins.
