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
pass of the global route fell from 18,778 (on the walker-10 pins, with the
routed bank's views) to the figures in ``runs/top_route.rst``.
