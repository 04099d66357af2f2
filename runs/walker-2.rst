walker-2: second walker netlist, setup within 5% but over utilization
=====================================================================

The second walker netlist (53,600 cells, 8,673 flops, nine register files,
one copy of the request data for each bank) was placed in 139.32 x 183.33 um.
The port bands now keep an 18 um channel between the descriptor SRAM and the
key store, so the channel rows get taps, and 4 um between register files,
which is their halos and nothing else. The request data of each bank leaves
on the side edge facing that bank.

Setup after repair came within the 5% target, only just:

::

   worst slack max -41.32
   tns max -124.70
   Startpoint: g_port[0].u_port.pick_onehot[21]$_DFFE_PP_
   Endpoint: g_port[0].u_port.read_lookup[0][38]$_DFF_P_

The worst path is the slot select of a port feeding the best rule ID lookup:
10 gates and 7 buffers after the flop, every cell already SLVT. It went to
the RTL, whose next revision makes one lookup a port pass.

Two faults showed in the floorplan check:

::

   FAIL utilization 57.1% (8961 um2 of cells over 15700 um2 of rows), target 53.0%
   FAIL no SLVT flop or clock gate (78)

* Placement and repair took the cell area from 7,374 um2 at synthesis to
  8,961 um2 (1.22 times), more than we had assumed from the bank. Scan
  added 632 um2, and taps, buffers and timing repair 955 um2.
* The 78 SLVT scan flops (``SDFHx1`` to ``SDFHx4``) came from the setup
  repair after detailed placement. That OpenROAD session never reads the
  dont-use list, so the repair could swap flops to SLVT. The repair step now
  sets it first.

This run also collided with a second walker placement that CI had started
through the top's abstracts, in the same build folder. Its figures are from
the 3_5 database that the second run left, and nothing else of it is kept.
