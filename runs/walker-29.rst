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
run, not a build result, whose figures after the swaps are void for the
reason below): -44.3 to +8.4 ps of setup at SS in the session,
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

Three runs of ``make walker-eco4`` on the third pass's database and
``so_walker_eco3``:

1. At commit ca3b1c2: the repair found the 4 receipt gate enables and
   swapped no cell (FLW 1096: 0 swaps). Signoff's own reports of the
   third pass (read from a signoff run that was stopped for the next
   run) put the two worst at -8.8 ps (port 0's gate for bank 0) and
   -1.1 ps (port 2's), every cell on both paths already SLVT: the
   ``rsp_data`` input buffer, the AND, AO and OR logic and the enable
   buffer. The gate is clocked 129 ps before the register that the input
   budget counts from, and its library setup at ENA is 70 ps. An ICGx4's
   setup at ENA reads about 60 ps in RVT at SS and 44 ps in LVT, and no
   repair touches a clock gate, since every ICG is on the don't-use list
   and the gate is the path's endpoint.
2. At commit 03307d2, with ``ECO_VT_GATES=L`` (gates whose enables miss
   go to LVT, never SLVT) and ``ECO_VT_SLEW=1`` (drivers of pins over
   their slew limit go to SLVT): 4 gates and 2 drivers swapped
   (``output2963`` for ``scan_out[16]``, ``place11967`` for a slot
   threshold register), the gates' enables at -10.1 ps in the session.
   Signoff then found the 20 nets of those 6 cells open (LVS and routing
   groups) and without parasitics: closing the incremental global route
   that the pass had opened routes the marked nets again and takes their
   wires, which a probe showed on ``scan_out[16]`` and its input net
   (wires present after the swap, none after ``global_route
   -end_incremental``). That run's timing (setup +8.9 ps, hold -16.7 ps
   at SS from a receipt register behind port 1's bank 0 gate, whose
   clock net had no parasitics) is void. The signoff run was stopped.
3. At the commit that lands this record: the pass leaves the incremental
   route open and stops if any net lost its wires (FLW 1105). It stopped
   so: 20 nets had lost their wires again, so the resizer's own swap
   (``replace_cell``, and the repair's Vt moves) takes them too, where
   the probe's plain ``swapMaster`` had kept them. FLW 1105 was also seen
   to stop a copy of the pass that closes the incremental route, on
   walker-28's database (42 nets).

The fourth pass is therefore left out of the build: ``signoff-walker``
takes the third pass, whose database is walker-29's final one. Its swaps
would have to be made without the resizer, and its in-session figures
after a swap are not to be trusted, since the swapped cells' nets lost
their extracted parasitics in the session as well; that holds for the
trial on walker-28 above, too.

Signoff of the third pass
-------------------------

``signoff run signoff/cls_walker.toml -j 6`` on walker-29's final views
(the third pass's database), started at 18:48 on this record's commit's
configuration, 61 minutes:

* Setup at SS: -8.8 ps on 2 of 19,714 endpoints (TNS -9.8 ps), the two
  receipt gate enables above; TT and FF met. walker-28: -44.3 ps on 6.
* Hold: met at every corner (the slack group's only miss is setup).
* Slew: 4 pins over 0.32 ns at SS (``scan_out[16]`` 0.384 ns, a slot
  threshold register's D 0.324 ns), none at TT or FF. walker-28: 9 at SS.
* Clock-pin slew at TT: 1 pin at 62.0 ps
  (``u_config.g_best[43].best[10]``); walker-28: 89 pins, 81.4 ps.
* Port skew: 59.8 ps at SS on 34 of 1,386 port registers (worst
  ``g_receipt[0].g_bank[0].payload[1]``, late, against a mean of
  382.9 ps), 43.6 ps at TT on 6, met at FF. walker-28 met with 40.6 ps
  and a mean of 400.6 ps: the 57 clock nets that the pass split arrive
  earlier, the mean with them, and the pass ran no port pass after the
  split.
* Verdict: **SIGNOFF FAIL cls_walker**, 24 groups passed, clocks failed,
  slack, electrical and record open. Hold +5.1 ps at FF. IR drop 0.48%,
  power 99.1 mW, 55,317 placed cells; DRC, LVS, routing, parasitics,
  equivalence, bench, coverage (100% and 100%), gate simulation and
  mutants pass.

The pending rows for the walker's setup, slew, clock-pin slew and port
skew carry these figures.

The project's own checks on the same database: scan flush passes (31
chains of 289 to 290); the layout check fails its item on SLVT cells in
the clock network (16 of 2,647; walker-28: 15 of 2,590); the clock report fails its register
spread items, as in every run.
