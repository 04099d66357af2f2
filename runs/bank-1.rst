bank-1: first placement of the bank
===================================

The first outline (200.23 x 110.16 um, 20 um channels in the macro row) was
sized from the first netlist with a guess of 15% growth from synthesis to
placement. The placed design came out much emptier than the 50% target:

::

   cells 26091  area 4199.2 um2  rows 10790.4 um2  utilization 38.9%

Scan and placement added 18.5% to the synthesized cell area (3,542 um2), of
which scan flops are 511 um2 and taps and end caps 3,082 cells, and the
halos and cut rows took 1,473 um2 of the core. The row area was the error:
the estimate had counted the narrow channel rows and the strip above the
macro row as if they were full core.

We now size the bank from the measured cell area. Rows at 50% are twice the
placed cell area, and the core is the rows, the SRAMs and their halo cuts.
The channels went from 20 to 18 um, the narrowest that keeps 14 um of rows
between the halos, and the height was cut until the rows came to the cell
area at 50%.

============ ================ =================
Figure       bank-1           bank-3 (next RTL)
============ ================ =================
Outline      200.23 x 110.16  189.22 x 101.25
Rows         10,790 um2       7,934 um2
Utilization  38.9%            50.9%
WNS          +27.2 ps         +138.9 ps
============ ================ =================

The worst path of bank-1 ran from a queue read pointer through the grant and
the SRAM address select into ``g_row[0].u_sram.u_macro/addr_in[6]``, the
one-cycle grant that the specification fixes, with 27 ps to spare. The bank
RTL changed between the runs, so the slack figures are not a like-for-like
comparison.
