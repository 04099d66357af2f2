walker-11: bank-facing pins at the banks' own heights
=====================================================

The top's global route on walker-9 and walker-10 overflowed in the channel
segments facing the banks (R3): each bank's 550 request, credit and response
nets ran from the walker's pins, placed freely within a band, to the bank's,
placed freely within the bank's own half edge, so almost every net needed a
vertical run along the 12 um channel. walker-11 places each of these pins at
the height and on the layer of the bank pin that its net reaches
(``flow/cls_walker/bank_pins.txt``, from the placed bank), so each net
crosses the channel straight through its fan-out or return register. The
floorplan check passes 69 of 69 on the placed walker.

========================== ============ ============
Figure                     walker-10    walker-11
========================== ============ ============
Placed WNS / TNS at SS     -0.78 / -1.8 -1.81 / -2.2
After the tree, WNS        -89.35       -48.13
After the tree, TNS        -16,445      -3,048
After the tree, hold       +2.14        +5.38
Hold repair area           +2.8%        +2.4%
Global route overflow      887          680
========================== ============ ============

Figures after the tree are on placement parasitics at SS (setup) and FF
(hold); the global route is after ten rounds of rip-up. The worst setup
paths after the tree still end at the slot clock gates' enables and at the
ports' threshold registers. In the top placed on this walker, the first
pass of the global route fell from 18,778 (on the walker-10 pins) to the
figures in ``runs/top_route.rst``.

Routing and signoff
-------------------

The global route after the tree left 680 cells of overflow (443 on M5) and
the detailed router cleared every violation in its thirteenth round (49,383
after the first, 2,383 after the fourth, 63 after the eleventh). Without the repair after the
global route, timing moved from -48 ps after the tree to signoff's -259 ps:

::

   SIGNOFF FAIL cls_walker (not signed off): 20 passed; failed: structure, grid, ir, lvs, slack, clocks, electrical, record
   fail setup/func/SS: -0.25924 ns (at least 0), g_port[2].u_port.pick_onehot[4]$_DFFE_PP_/QN to g_port[2].u_port.threshold_value[5]$_DFF_P_/D; 737 of 18602 endpoints miss, by 48.56 ns in all
   fail hold/func/FF: -0.051301 ns (at least 0), u_config.g_best[58].best[13]$_DFF_P_/QN to u_config.g_best[45].best[13]$_DFF_P_/SI; 94 of 18602 endpoints miss, by 0.6508 ns in all
   fail connected/VSS: 1112 pins and shapes are cut off: PHY_EDGE_ROW_0_8_Left_1392/VSS, ...
   fail drop/VDD: 2.6181 % (at most 0.5), 18.3 mV at g_port[2].u_port.u_key_tag.u_macro (126.941, 15.072)

DRC (signoff's deck), routing, equivalence, gate simulation, the bench,
coverage, mutants, power and crossings pass. The flow's own drop analysis
stopped on the same cut (PSM-0069: VSS connectivity), so the final database
and GDS were written by hand from the finish stage's outputs. The grid
leaves the rows of the register file channel at x = 102 um without a VSS
strap; the partition grid needs straps in every register file channel.
The unread response and address bits that ``structure`` listed are allowed
in ``signoff/cls_walker.flow.toml`` with their reason, and a structure-only
run then passes.

The project's own checks on the routed walker: the scan flush passes on all
31 chains (272 and 273 flops); the layout check passes 34 of 35 and fails on
seven SLVT clock buffers, which the timing repair on the tree resized; the
clock report gives register arrivals of 344 to 484 ps at SS (mean 411 ps, a
140 ps spread) and 207 to 300 ps at FF, with the 21 SRAM clock pins 47 ps
after the registers' mean at SS.
