bank-16: the bank of the near-2:1 die
=====================================

bank-16 places, builds and routes the frozen bank in its new outline,
165.24 x 111.51 um (``flow/FLOORPLAN.rst``), on 6 threads. The macro row
keeps its seven SRAMs in facing pairs along the north edge, with 10 um
channels for pin escape and hold repair, and the way logic in the 23.3 um
strip under the row.

Placement
---------

=============================== ================ ================
Figure                          bank-10          bank-16
=============================== ================ ================
Outline                         189.22 x 97.47   165.24 x 111.51
Placed cell area over rows      3,608 / 7,231    3,599 / 7,229
Utilization                     49.9%            49.8%
Placed WNS at SS                +129.1 ps        +128.5 ps
Global route overflow, placed   0                0
=============================== ================ ================

The global route of the placed bank used M5 at 7.5% and M3 at 30.9%, so
the SRAM pins escape the narrower channels without overflow, most of the
row nets ending on registers in the channels (the review's count: 97 of
1,693 SRAM nets reach the strip).

The SRAM clocks
---------------

The first tree hung all seven SRAMs on the same leaf-level net, since the
nearest leaf buffer of the free register tree now stands in the strip, and
clocked them 100 ps after the staging registers that write them:

::

   network latency g_row[0].u_sram.u_macro/clk        464.84
   worst slack max -66.33   tns max -605.63   (after the tree's repair)
   hold4828 117.1, hold3036 141.3, hold4829 170.5, hold4830 121.5 ps on one write data input

Hold repair at FF then put four delay cells on the write data inputs, which
cost 550 ps at SS. The tree stage now moves each SRAM buffer's input up the
tree, one level a step, while that brings the SRAM nearer the registers'
mean arrival (``flow/scripts/cts_repair.tcl``). A first version read the
arrival at the buffer's output and placed the buffer at the tree, which left
the long wire to the SRAM unseen (-132.5 ps); the kept version places the
buffer at the SRAM's clock pin and reads the SRAM pin itself:

::

   [INFO FLW-0957] g_row[0].u_sram.u_macro/clk at 360.8 ps, registers' mean 367.2 ps, on delaynet_28_clk.
   [INFO FLW-0957] u_node_sram.u_macro/clk at 369.6 ps, registers' mean 367.2 ps, on delaynet_28_clk.
   worst slack max 1.49   tns max 0.00   worst slack min 28.28

On the tree database, with placement parasitics, the project's clock report
reads register arrivals of 317.4 to 459.3 ps at SS (mean 409.8, spread
141.9 ps) and SRAMs of 369.2 to 462.0 ps (mean 423.8); bank-14's routed
figures were 330.8 to 497.7 and 378.2 to 473.4. The leaf clusters are now
at most 12 registers within 20 um.

Routing
-------

The first route was killed by the kernel's out-of-memory killer in its
third round (1,269 violations, 64 minutes in), with other runs sharing the
machine; it was started again from the global route with the same inputs.
