walker-21: the ECO routed from a fresh global route
====================================================

walker-21 is ``make walker-eco`` at commit ccf4f6d on walker-20's routed
database, with signoff's extraction of it (``build/so_walker_routed``), 8
threads. walker-20's own ECO had rerouted 4,066 changed nets among the kept
wires, and its router read 89,786 violations at 90% of its first round and
stopped on a pin without an access point (``runs/walker-20.rst``). Two
changes, each at a cause that walker-20 showed:

* **Fresh route** (``ECO_FRESH_ROUTE`` = 1, ``flow/scripts/eco_timing.tcl``
  and the ECO recipe in the Makefile). After the repairs and their
  legalization, every signal net loses its wires, the session writes the
  placement as the ECO folder's tree-stage database, and the flow's own
  route and final stages run from it. walker-20's own route from a global
  route had gone from 45,947 violations to none in 20 rounds. In walker-21
  the global route's repair was left out (``SKIP_INCREMENTAL_REPAIR`` = 1),
  since the ECO had just repaired on the extracted parasitics.
* **Clock buffers off the core's edge rows** (``ECO_CLOCK_EDGE_KEEPOUT`` =
  5 um). walker-20's VSS drop of 1.49% lay at the north tier's BUFx16f,
  which legalization had put in the core's top row beside port 1's SRAM
  clock buffer; the rows' VSS drop fell from 10.4 mV in the top row to
  under 0.5 mV two rails lower (signoff's ``ir/VSS.voltage.csv``). The
  three descriptor SRAMs' clock buffers and the tier buffer moved from
  y = 173.07 and 173.34 um to 168.34 um.

ECO
---

=============================== ======================================
Pass                            walker-21
=============================== ======================================
Delay buffers out (ungated)     1 (-3.4 ps left)
Early port registers delayed    40 buffers
Late port registers             1 delay buffer bypassed (95 beyond
                                30 ps before, 8 after)
Clock nets split                27 (pins over 62 ps at SS)
Slew repair                     73 misses, 49 buffers in 68 nets
Setup repair                    -120.2 to -19.1 ps on its own timing
                                (5 ps margin), 828 cells resized
Hold cells                      3
Clock buffers moved off edge    4
Cells added or changed          1,799 (662 added)
Nets routed again               54,053 (all)
Global route overflow           834 (walker-20: 664)
Detailed route                  0 violations, 43 min
Whole stage                     62 min
=============================== ======================================

Signoff
-------

``signoff run signoff/cls_walker.toml -j 6`` on a copy of the ECO's views
(``-D build=`` a folder holding them, so that the next run could relink the
level's views): SIGNOFF FAIL, 23 groups passed.

=============================== ================================ ================================
Item                            walker-20 (routed)               walker-21 (ECO, fresh route)
=============================== ================================ ================================
Setup at SS                     -104.8 ps, 309 endpoints         -196.7 ps, 203 endpoints,
                                                                 TNS -5.41 ns
Hold at FF                      -4.2 ps, 3 endpoints             -17.1 ps, 31 endpoints
Slew pins over 0.32 ns at SS    141 (0.471 ns)                   75 (0.524 ns at port 2's key
                                                                 register file ``wdata_in[9]``)
Clock-pin slew at TT            152.5 ps on 48 pins              120.9 ps on 13 pins
                                                                 (``u_config.g_word[6]``)
Port skew at SS                 76.2 ps, 21 of 1,386             68.5 ps, 3 of 1,386
                                                                 (``u_config.g_best[10].best[15]``)
IR drop (VDD, VSS)              0.48%, **1.49%**                 0.48%, 0.52% (pass; its pending
                                                                 row now fails the group as stale)
Routing, LVS, DRC, rtl          pass (stale rows aside)          pass
Cells                           53,314                           53,976, 8,344.0 um2
Power (TT, workload)            97.8 mW                          97.8 mW
=============================== ================================ ================================

The edge keep-out cleared the IR miss, and the clock passes took port skew
from 21 registers to 3 and clock-pin slew from 48 pins to 13. Timing got
worse. The worst path, ``match[6]`` into ``g_slot[19].u_slot.step[1]``,
has one net of eight loads (``_20175_``) whose driver stands at y = 103.7
um and its loads at y = 26 to 31 um: walker-20's global route gave it 54
guides of 150 um in all and 19 fF once routed, the fresh global route 264
guides of 486 um, and the routed net 36 fF and 500 ps of slew at its far
load (the flow's own final report, which read -196.7 ps as signoff did).
The fresh global route (overflow 834) took detours where walker-20's had
not, and with the global route's repair left out nothing saw them before
the detailed route. walker-22 keeps that repair.
