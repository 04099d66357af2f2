walker-29: a third ECO pass on signoff's extraction of walker-28
================================================================

walker-29 is the walker's third ECO pass (``make walker-eco3``), from
walker-28's final database and signoff's extraction of it
(``so_walker_eco2``), 8 threads.

Why
---

walker-28's signoff (``runs/walker-28.rst``) failed on setup (-44.3 ps on
6 endpoints), clock-pin slew at TT (89 pins, 85 of them under seven slot
gates that the second pass had moved down to drive their registers
directly) and slew (9 pins at SS); hold and port skew met.

First start: changed nets routed among the kept wires (stopped)
-------------------------------------------------------------------

The first start (commit d7d1afa) routed only the changed nets again among
the kept wires:

* ECO session: 57 clock nets split for clock-pin slew (among them the slot
  gates, each copied with its enable, and the ``u_config.g_word[7]`` leaf
  net, 87.8 ps at SS); slew repair resized 2 cells and put 4 buffers on
  16 nets; setup repair by sizing took the worst endpoint from -43.5 to
  +5.1 ps (19 cells resized, 17 of them Vt swaps, 2 pin swaps); hold
  repair ended with no endpoint below 0; 388 cells added or changed (140
  added).
* The first attempt's router stopped on a pin without an access point
  (DRT-1231); the second routed 1,553 nets again (with 493 of the 220
  cells around that pin) and stood at 74,583 violations after its first
  round, then 20,238, 15,323, 10,329, 8,537, 7,288 and 6,354 after the
  seventh, about eight minutes a round. It was stopped there: walker-28's
  fresh route had stood at 870 after its fourth round and at 0 after its
  fourteenth.

Second start: a fresh route
---------------------------

The pass now routes every net again from a new global route, as the
second pass does (``ECO_FRESH_ROUTE``, with the global route's repair at
20 ps of setup margin), at commit 8cf31df; it ran from 16:20 to 17:21.
Its session made the same changes as the first start's.

=============================== =============================================
Step                            walker-29, third pass
=============================== =============================================
Global route (5 min)            overflow 1,136 (M5 794, M3 264); walker-28:
                                924
Its repair                      -103.2 ps before (183 endpoints), -45.6 ps
                                after (9 endpoints, TNS -217 ps): 289 cells
                                resized (200 Vt swaps), 23 buffers, 48 hold
                                buffers
Detailed route (39 min, 12 GB)  clean after 14 rounds (41,811 ... 0 in
                                walker-28; here 42,627 after the first)
Flow's final report             setup +6.3 ps at SS, TNS 0; 4 slew pins,
                                worst ``scan_out[16]`` at 383.6 ps against
                                320 and two slot threshold registers' D
                                pins at 323.6 ps
=============================== =============================================

On signoff's extraction of the routed pass (``so_walker_eco3``, read in
the fourth pass's session) setup reads -29.5 ps at SS on 4 endpoints
(TNS -72.1 ps), all of them receipt clock gate enables: port 0, 1 and 2's
gates for bank 0 (-29.5, -21.7 and -18.6 ps) and port 0's for bank 3
(-2.2 ps). The flow's own extraction had read these paths, which start
at the ``rsp_data`` inputs, 36 ps faster. Hold meets at both corners
(+5.1 ps at FF).

``scan_out[16]`` is driven by its output buffer ``output2963`` (BUFx2),
which stands at (98.2, 95.6) um beside the logic of its chain's last
register, 95 um from its pin on the south edge; neither the ECO's slew
repair nor the global route's repaired that wire.

The threshold-voltage pass
--------------------------

A routed pass does not hold what its session repaired: walker-28's
session left -30.8 ps and its route -44.3 ps, and walker-29's global
route read -103.2 ps before its repair and -45.6 ps after it (9
endpoints, TNS -217 ps; overflow 1,136, M5 794), where its session had
left +5.1 ps. A fourth pass (``make walker-eco4``,
``flow/scripts/eco_vt.tcl``) therefore repairs setup on signoff's
extraction of the third by threshold-voltage swaps alone. ASAP7's R, L
and SL variants of a cell have the same size, pins and routing
obstructions and differ only in their Vt layers (the three LEF libraries
compared macro by macro), so no cell moves, no wire changes and the
extraction stays true. The pass stops and writes nothing if a cell
changed in any other way or if hold misses; a swap on a path that misses
hold goes back to its old Vt first.

Tried on walker-28's database with signoff's extraction of it (a scratch
run, not a build result): -44.3 to +8.4 ps of setup at SS in the session,
20 cells swapped, of which a receipt match register and a payload
register, swapped to LVT, had left -3.5 ps of hold at FF into slot 23's
best-rule register and slot 30's receipt; both went back, and 19 swaps
stayed (receipt match registers' hold buffers, the compare chain's MAJ
and AO cells and two placement buffers, mostly to SLVT). The checks were
seen to stop the pass: FLW 1093 with the repair's moves set to sizing
(``ECO_VT_SEQUENCE=sizeup``, a BUFx5 sized to BUFx6f), and FLW 1095 on
the first two tries, the first before the pass took swaps back and the
second with a lookup of the swapped cells that missed their escaped
names in the database.

The fourth pass on walker-29
----------------------------

``make walker-eco4`` at commit ca3b1c2 on the third pass's database and
``so_walker_eco3``: the repair found the 4 receipt gate enables and
swapped no cell (FLW 1096: 0 swaps), since no cell on those paths has a
faster variant that the don't-use list allows; the ICG itself is kept
out of every repair (``ICG*``), and its setup time at ENA is 70 to 90 ps.
The pass wrote the third pass's database unchanged as its own, so
walker-29's final views are the third pass's wires and cells.
