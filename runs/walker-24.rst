walker-24: the second ECO pass routed among the kept wires
==========================================================

walker-24 is ``make walker-eco2`` (``-o`` on the first pass's mark) on
walker-22's database (``runs/walker-22.rst``), at commit 3bdcf08, 8 threads.
It repairs on signoff's extraction of walker-22 (``so_walker_eco``) and
routes the changed nets again among the kept wires, as walker-23 did, with
two changes against walker-23's stops on pins without an access point
(DRT-1231):

* ``ECO_REROUTE_NEAR = 2``: every net of every cell in a changed cell's
  row, within 2 um of it, loses its wires too and is routed again on its
  guides. The router picks access points for a run of abutting cells
  together, and both of walker-23's stops were on registers that the ECO
  had not touched (a scan enable pin, then a data pin).
* a setup margin of 10 ps in place of 5.

A first start at commit 47bfbb2 counted the rows above and below as well
and marked 35,976 nets; their wires went before the incremental global
route, which then routed them all again and was still running after 25
minutes. It was stopped, and the script now takes a changed cell's own row
only and destroys those nets' wires after the incremental global route.

Repairs
-------

=============================== ==========================================
Pass                            walker-24
=============================== ==========================================
Port skew                       4 buffers on early port registers
Clock-pin slew                  9 clock nets split
Slew repair                     48 misses: 3 cells resized, 23 buffers
Setup repair (sizing alone)     +10.0 ps on its own timing; 503 cells
                                resized (184 up, 319 to another Vt)
Hold repair                     +8.0 ps at FF, 2 hold buffers
Cells added or changed          753 (277 added)
Nets routed again               1,953 changed, and 5,812 more near changed
                                cells (``ECO_REROUTE_NEAR``): 7,765
=============================== ==========================================

Route
-----

The router did not stop on a pin without an access point: its first round
passed the 60% at which walker-23's second attempt had stopped. It did not
converge, though:

=========== ================== ===========================================
Round       walker-24          walker-22's own route (flow, fresh guides)
=========== ================== ===========================================
0           98,892             47,207
1           24,939             16,256
2           18,219             14,712
3           13,545             2,131
4           12,168
5           11,452
=========== ================== ===========================================

Rounds took about seven minutes on 8 threads, and the OpenROAD process used 23 to
24 GB. walker-19's ECO, with every net routed again on its guides
(``ECO_REROUTE_ALL``), had stalled the same way (12,432 and 11,987 after
rounds seven and eight), so a route among or after the kept wires does not
serve the walker, whatever the number of nets. The run was stopped after
round six. The second pass now routes every net again through the flow's
own route stages from a new global route (``ECO_FRESH_ROUTE``), as the first
pass does, with 20 ps of setup margin in the global route's repair
(``SETUP_SLACK_MARGIN``): walker-22 read -5.2 ps at its global route and
-76.3 ps once routed.

Not found: why the router, given a clean routed walker with a few thousand
nets taken out, reads some 100,000 violations in its first round. The
violations report of a stopped route was not written, so their kinds and
places were not read.
