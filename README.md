# Lobatse-CLS

Lobatse-CLS is one of the two packet classifiers of a 400G SmartNIC. It takes
a 128-bit key and a 24-bit tag from the parser, walks an equal-size cutting
tree to a leaf, probes up to four masked hash subtables that the leaf lists,
and returns the tag, a hit bit and a 16-bit rule ID in arrival order. It is
built in ASAP7 at 1.20 GHz as a hierarchy: a walker partition, a bank
partition placed four times, and a top with the AXI4-Lite port that writes
rules and nodes. The banks hold 4,096 rules and 1,024 nodes in 40 SRAM macros
in all.

![Routed bank partition (bank-16): the six row SRAMs and the node SRAM along the north edge, with 10 um channels between facing pairs and the way logic, queues and pick in the strip along the south](doc/bank_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst), and the floorplan derivation in
[flow/FLOORPLAN.rst](flow/FLOORPLAN.rst).
The integration notes for the chip team are
[doc/integration.rst](doc/integration.rst).

## Status

Both revisions' banks are signed off: bank-19's whole signoff run ends
**SIGNOFF PASS cls_bank** (`runs/bank-19.rst`) and bank-20f's **SIGNOFF
PASS cls_bank_final** (`runs/bank-20f.rst`). The walker and both tops are
not. The die is near 2:1: the bank is 165.24 x 111.51 um, with 10 um SRAM
channels and the way logic in the strip under the macro row, so the die
derived from the partitions is 489.51 x 239.22 um (2.05:1, 117,100 um2;
`flow/FLOORPLAN.rst`).

- Bank, base (bank-19: bank-18's routed database with the timing ECO run
  again): SIGNOFF PASS, 26 groups passed. Setup +3.5 ps at SS, hold
  +10.0 ps at FF, port skew 31.4 ps of 41.65, clock-pin slew 50.7 ps of
  60 at TT, data slew 0.310 ns of 0.32, IR 0.80% and 0.77% of 1.0%, DRC,
  LVS and routing clean; bench, coverage (100% lines, 98.6% branches) and
  mutants (29 of 30, 20 of 20) pass. The project's layout check (28 of 28)
  and scan flush (23 chains of 266 to 267) pass; its clock report fails on
  its register spread item (94.9 ps at SS against 41.65), as in every run.
  The whole run was repeated on commit 5bb11de's configuration: SIGNOFF
  PASS, its record group passing against `runs/signoff.csv`.
- Bank, final revision (bank-20f, the stash in the same outline and pins:
  bank-19f's ECO run again with a delay buffer bypass for late port
  registers): SIGNOFF PASS. Setup +23.5 ps at SS on the stash's compare
  path (review finding R7), hold +7.6 ps at FF, port skew 34.8 ps (bank-19f:
  49.3 ps on one staging register behind three delay buffers ahead of its
  gate), clock-pin slew 55.5 ps, IR 0.59% on the worse rail, DRC, LVS and
  routing clean, 29,093 cells.
- Walker: not signed off. Its ECO passes run from walker-20's routed
  database. A route among the kept wires does not converge on the walker:
  walker-24's second pass rerouted 7,765 nets and its router went from
  98,892 violations to 11,452 in six rounds (`runs/walker-24.rst`), where a
  bank's or a top's ECO reads a few thousand in its first round and
  converges. Both passes therefore route every net again from a fresh
  global route through the flow's own stages, which routes clean in about
  42 minutes. walker-25 (the second pass, setup by sizing alone on
  signoff's extraction of walker-22, 20 ps of margin in the global route's
  repair) reads in signoff: setup -51.9 ps at SS on 71 of 19,664
  endpoints (walker-22: -76.3 ps in the flow's report), hold -1.6 ps at FF
  on one endpoint, 31 slew pins at SS (worst 0.365 ns at `scan_out[1]`),
  port skew 71.5 ps on 19 port registers at SS; clock-pin slew, IR,
  routing, LVS, DRC and the function groups pass
  (`runs/walker-25.rst`). Signoff's extraction read its wire capacitance at
  1.18 to 1.19 times the global route's estimate (median of the nets of 5
  to 40 fF; the worst path's nets 1.26 to 1.34 times), so the
  walker's global route repair now reads capacitance 1.19 times the
  platform's (`CLS_ROUTE_CAP_SCALE`). walker-26 is that pass again: on
  the corrected estimate its global route read -128.4 ps before the repair
  and -25.1 ps after it, so these paths do not close by repair on the
  walker's placement. Routed, the flow's own final report reads -27.0 ps
  (TNS -168 ps, 14 endpoints): the estimate now lies within 1.9 ps of the
  routed walker, against 72 ps in walker-25. Its router left 5 violations
  near the west edge, and it has no signoff run (`runs/walker-26.rst`).
- Tops (top-27, top-27f: by make from synthesis through both ECO passes,
  on bank-19's, bank-20f's and walker-22's views). The partitions'
  abstracts now obstruct their whole outline on each layer: the extent of
  the shapes, which the LEF writer takes, moved with each route (the
  walker's top edge by 36 nm from walker-20 to walker-22, which failed
  top-26f's macros check; the base bank's began 1.08 um inside its west
  edge, where the base top's ECO had ended on an M4 spacing violation in
  every attempt). Both tops then route clean with no overflow and pass
  every signoff group that was run (all but function and levels): setup
  +5.8 ps at SS, hold +2.5 ps (top-27) and +4.2 ps (top-27f) at FF, slew,
  routing, LVS, IR, DRC with no marker, macros. top-27f's port skew at FF
  reads 41.7 ps on one result slice register against 41.65; the top's
  first ECO now moves port registers more than 30 ps late, a setting not
  yet run on a top (`runs/top-27.rst`). Neither top can pass its levels check while the
  walker fails, and both are repaired again on the walker's final views.
  top-26f's earlier whole run (bench, coverage, mutants, gate-level
  simulation and power pass) is in `runs/top-26.rst`.

Each row of the table below names the run that gave its figures, recorded
in [runs/runs.rst](runs/runs.rst). The runs named above ran on these
commits: bank-19 on 5daaeb1 (repeated on 5bb11de), bank-20f's ECO on
2dbc30e and its recorded signoff run on 06cfc61, walker-22 on bfc9b53,
walker-24 on 3bdcf08, walker-25 on b27efe9 (its signoff run on 6704f67's
configuration, on a copy of its views), walker-26 on b54ac24, top-27 and
top-27f on 47bfbb2 (their signoff groups on 3bdcf08's configuration,
top-27f's flat timing with e09c019's scripts), and top-26f on 6642f35.

### Release run

`make signoff` was run end to end on a fresh clone of commit 176d0c1 with
an empty build folder (release-1, `runs/release-1.rst`). It rebuilt every
level to GDS, then ran signoff and the project's own checks on each. The bank
and the walker came out byte for byte as bank-14 and walker-15; the top
differs from top-15 from its detailed placer's mirroring step on, and its
router ended at 259 violations against 260. The bank's and the walker's
signoff runs end SIGNOFF OPEN (every miss on the pending list), and their
layout checks and scan flushes pass. The top's signoff part ended SIGNOFF
FAIL on a 0.55 ps output hold miss that that commit's pending list did not
name; the session ended while the top's own checks and flat timing, the last
steps of `make signoff`, were running.

### RTL freeze

The RTL is frozen at commit e0271ba (walker RTL 5; the bank and top RTL are
unchanged). Its two changes came from walker-11's signoff: the receipt
registers are kept for each port's slots, and the stop-threshold lookup moved
to the hash stage (`runs/walker-12.rst`). The top's `rst_n` term into the AXI
slave's ready flags was also named as a candidate, but it meets with
+47.7 ps in top-11's signoff, so it was left as it is. From the freeze on, an
RTL change needs a reason from a report, a review finding or a failing test.
Three have been made since. Walker RTL 6 (commit 7c656de) keeps the stop
test's operands in the hash register and compares them on the way to the
slots, because walker-14's global route read -265.1 ps on the lookup and
compare together. The slots get the same value in the same cycle
(`runs/walker-15.rst`). Top RTL 6 and 7 (commits 27732e0 and 888ad8d)
change the top's register slices,
because top-15's signoff read -124.0 ps from `key_valid` into the key
slice's clock gate enables and top-16's -28.2 ps into the enable flops that
replaced them. The slices' data registers now load on registered state
alone, the output register whenever it may advance and the skid register
whenever it is empty, and no longer sit behind clock gates. A register
differs from before only while its valid bit marks it empty
(`runs/top-16.rst`).
The outlines at the freeze are bank 189.22 x 97.47 um, walker
133.00 x 174.69 um and die 537.46 x 211.14 um.

![Routed top of the near-2:1 die (top-22): the four banks at the corners, the walker in the middle column with its SRAM tiers, the fan-out and return registers in the side channels and the slices at the mouths of the middle channel](doc/top_routed.png)

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Throughput at `QUEUE_DEPTH` 8 | stated beside depth 6 | 686.8 Mkeys/s (688.0 at depth 6) | `tb/depth_rate.sh 8`, testbench `workload` on a depth-8 build | stated |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +100.9 ps, TNS 0; final revision +82.7 ps | bank-18, bank-16f | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +2.6 ps, TNS 0 (walker-20, with repeaters on wires over 100 um); walker-15: +27.8 ps | walker-20 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -44.2 ps (top-23), repaired to -37.0 ps by the tree stage (-3.3 ps with late-to-late alignment, top-24); final revision -126.8 ps (top-23f), -43.3 ps after the tree (-15.5 ps, top-24f) | top-23, top-23f, top-24, top-24f | open |
| Bank utilization (placed, before the tree) | 50%; final revision at most 56% | 49.8% in 165.24 x 111.51 um; final revision 54.5% | bank-16, bank-16f | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-16 | met |
| Die outline | 1.8:1 to 2.2:1, at most 120,000 um2, channels at most 12 um | 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.92 to 11.95 um channels | top-18 floorplan | met |
| Global route after the tree | no overflow | bank 0 (bank-18), walker 664 (walker-20; 710 in walker-19), top 0 (top-24, top-24f) | bank-18, walker-20, top-24 | walker open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267 (bank-19); walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-19, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank +3.5 ps (bank-19, SIGNOFF PASS); final bank +23.5 ps on the stash's compare path (bank-20f, SIGNOFF PASS); walker -104.8 ps on 309 endpoints, TNS -7.61 ns (walker-20, routed, no ECO); top -40.3 ps on 2 endpoints (top-24); final top -41.6 ps on 7 (top-24f) | bank-19, bank-20f, walker-20, top-24, top-24f | bank and final bank met, walker and tops open |
| Signoff hold | 0 or more | bank +10.0 ps at FF, +34.6 ps at SS (bank-19); final bank +7.6 ps at FF, +31.4 ps at SS (bank-20f); walker -4.2 ps at FF on 3 endpoints (walker-20); top +1.7 ps (top-24); final top -14.1 ps at FF on 2 (top-24f) | bank-19, bank-20f, walker-20, top-24, top-24f | walker and final top open |
| Flat timing, whole block | 0 or more | func SS setup -64.1 ps (inside walker-19), hold +1.6 ps; func FF setup +121.9 ps, hold -12.6 ps; shift SS hold -1.0 ps, FF -18.6 ps; final revision: func SS hold +15.7 ps, FF -14.1 ps, shift SS +11.4 ps, FF -14.9 ps | top-24 on bank-19 (ECO) and walker-19 (routed); top-24f on bank-20f | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | late arrival at SS in flat timing: top's clk registers 866.5 ps on average, banks 820.9 to 847.0 ps, walker 801.5 ps (top-23: 859.8, 764.9 to 782.4 and 751.5 ps); final revision top 856.7 ps, banks 820.2 to 839.3 ps, walker 817.6 ps | top-24, top-24f flat | open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.80% and 0.77% (bank-19); final bank 0.59% on the worse rail (bank-20f); walker 0.48% and 1.49% (walker-20: VSS over 1.0% at the north tier's SRAM clock buffer; walker-19 0.50% and 0.46%); top 1.50% and 1.49% with every partition's power (top-24, summed with walker-19's drop), summed by `scripts/ir_sum.sh` 2.20% VDD at bank 1 and 2.27% VSS at bank 2, IR SUM PASS; final top 1.50% and 1.50% (top-24f), summed 2.01% VDD at the walker and 2.08% VSS at bank 2, IR SUM PASS | bank-19, bank-20f, walker-20, walker-19, top-24, top-24f | walker open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 50.7 ps and 31.4 ps (bank-19); final bank 55.5 ps and 34.8 ps (bank-20f); walker 152.5 ps on 48 of 8,962 pins and 76.2 ps on 21 of 1,386 (walker-20, before its ECO); top 26.2 ps and 35.8 ps (top-24); final top 33.0 ps and 24.1 ps (top-24f) | bank-19, bank-20f, walker-20, top-24, top-24f | bank, final bank and tops met; walker open |
| Routing, DRC, LVS | clean | bank and final bank clean, DRC and LVS pass (bank-19, bank-20f); walker routed clean, LVS with no shorts (walker-20; walker-17 to walker-19 held shorts at port 1's descriptor SRAM); tops routed clean, LVS pass (top-24, top-24f); DRC of top-24 and top-24f: 23 and 16 V6 cut spacing markers in the channels beside the walker, on 236 of 1,176 windows (at the one site read, the router's M6-to-M7 vias 40 nm apart) | bank-19, bank-20f, walker-20, top-24 | top DRC open |
| Reserved M7 tracks on the routed top | every third track free | 2,799 reserved tracks, none of 1,544 signal and 7,794 supply M7 shapes on them | top-17 (`scripts/check_layout.sh`, 37 of 37) | met |
| Mutants (26 of 30, 14 of 20 control) | every level | top 28 of 30 and 19 of 20 (top RTL 7), walker 29 of 30 and 19 of 20, bank 29 of 30 and 20 of 20 (28 of 30 by the top testbench alone, as at a release); final revision top 28 of 30 and 19 of 20, bank 29 of 30 and 20 of 20; every survivor has a test or an equivalence argument ([doc/verification.rst](doc/verification.rst)) | signoff mutants at each level, function part on the committed testbenches | met |
| Coverage | 90% of lines and branches | top 98.9% and 97.8%, walker 100% and 100%, bank 100% and 98.6%; final revision top 98.9% and 97.8%, bank 100% and 98.7% | signoff coverage at every level and revision | met |
| Four-state reset run | no control output unknown after reset | none unknown over 148 cycles and 12 keys | `scripts/xcheck.sh` | met |

## Building

`make` rebuilds every result from the committed files into `build/`.

| target | what it does |
|---|---|
| `make ci` | the test command: the checks that `.ci/run` runs on every landing |
| `make bank-place`, `make walker-place`, `make top-place` | each level through placement |
| `make bank-final`, `make walker-final`, `make top-final` | each level through the clock tree, routing and GDS (the top reads the partitions' abstracts) |
| `make top-abstracts` | LEF and one Liberty view a corner of each routed partition (`ABSTRACT_STAGE=place` or `cts` for earlier databases, `synth` for the synthesized netlists; `ABSTRACT_STAGE_cls_bank` or `ABSTRACT_STAGE_cls_walker` gives one partition its own stage) |
| `make signoff` | every level of the base and then the final revision to GDS and through its ECO, then signoff at each level with that revision's configurations and the project's own checks on the routed layouts (`scripts/signoff_step.sh`, `scripts/signoff_summary.sh`); not yet run end to end in this form |
| `make bank-eco`, `make walker-eco` | a level's timing ECO on its routed database, with parasitics from signoff's own extraction of it (`flow/scripts/eco_timing.tcl`): delay buffers out ahead of the ungated tree, clock nets split for clock-pin slew, early port registers delayed and late ones moved, slew repair 10% under the limit, setup and hold repair, and the router's leftover nets routed again; the walker's routes every net again from a fresh global route through the flow's route stages (`ECO_FRESH_ROUTE`) and moves the SRAM clock buffers off the core's edge rows; bank-19's and bank-19f's routed clean, walker-22's left one violation |
| `make walker-eco2`, `make top-eco2` | the second ECO pass, on signoff's extraction of the first pass's database: setup repaired by sizing alone; the top routes only the changed nets again, the walker every net from a fresh global route whose repair reads the corrected wire capacitance (`CLS_ROUTE_CAP_SCALE`); the walker's and the top's final views come from it |
| `make handoff` | GDS, LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and SDC of both modes of every level, from its final database (the ECO's where there is one), under `build/handoff/LEVEL/` with a MANIFEST (`HANDOFF_LEVELS`, `HANDOFF_DIR`); builds no level, and has been run on the banks only (bank-19 and, with `REVISION=final`, bank-20f, both signed off) |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
| `make bench-check-faults` | the top testbench's staging refusal, flow-rate bound and retirement time limit, each on a planted RTL fault |
| `make bank-pin-table` | the bank pin table that the walker's bank-facing pins follow, from the placed bank |
| `make scan-flush LEVEL=cls_bank ODB=...` | a scan flush of every chain of a level |
| `make check-layout LEVEL=...`, `make clock-report LEVEL=...` | the project's own layout and clock checks on a final database |
| `make images LEVEL=...` | the level's picture of blocks, placement density and global-route congestion from its placed database (`doc/cls_bank_layout.png`) |
| `make ... REVISION=final` | the final revision, with the banks' stash, into `build/final` (signoff configurations `signoff/*_final.toml`) |

The test command is `make ci` (called by `.ci/run`). Its flow part takes the bank through placement and its checks, and synthesizes the walker and the top, the top against the bank's placed views and the walker's synthesized ones; its function part runs the four signoff function runs with at most three testbench compiles at a time. A fresh clone of commit 6e57cda took 1,476 s on this machine, shared with the flow's runs, with 18 of 18 checks passing (the last landed CI took 1,921 s). `scripts/flat_timing.sh`
times the whole block flat from every level's final netlist and parasitics.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- Walker: not signed off (walker-25's and walker-26's figures above). Its
  worst paths run from the receipt banks' match registers into the far
  slots' state and step registers and clock gate enables, with about ten
  levels of logic and long fan-out wires; on the corrected estimate
  walker-26's global route repair stopped at -25.1 ps. The placement and
  tree stages still read the platform's RC, so their repairs see the
  same low wire loads; the global route overflows by 795 to 839, most on
  M5 in a band at y = 120 to 130 um; and a route among kept wires does not
  converge on the walker, so no pass can repair the routed walker and keep
  its wires. Not yet tried: the corrected capacitance from placement on,
  less overflow in that band, and the match broadcast's placement against
  the slots.
- Tops: both pass every group that was run on walker-22's views except
  top-27f's port skew at FF (41.7 ps against 41.65, one register); their
  levels checks fail while the walker does, and they are repaired again on
  the walker's final views. Flat timing of top-27f (walker-22, bank-20f)
  reads setup -67.7 ps at SS inside the walker and hold -13.2 ps at FF on
  the key inputs into the key slice (top-26f: -21.1 ps), where flat timing
  counts the input budget from the mean of every register of the block and
  the top's own run from the top's registers (`runs/top-27.rst`).
- ECO routes among kept wires stop on pins without an access point
  (DRT-1231) in dense patches of cells: top-27's first pass stopped twice,
  and rerouting the nets of the cells near each pin got it through on its
  third attempt. `ECO_REROUTE_NEAR` routes again, before the first attempt,
  the nets of the cells in a changed cell's row within a reach of it;
  walker-24's route then passed the point where walker-23's had stopped.
- Hand-off of the walker and the tops, and release 1.0, are open; the banks of both revisions have theirs (bank-19, bank-20f).
- The top grid meets its share only while the chip's grid above M9 joins
  every M9 strap of each rail at least every 21.6 um; that pitch is a
  requirement on the chip (`doc/integration.rst`).
- `make signoff` signs off the base and then the final revision; a full
  run takes longer than a working session (the walker alone took about 3 h
  to its ECO in walker-19 on a shared machine), so release 1.0 has no
  clean-checkout record yet.
- Flow identifiers: some FLW message numbers are used by more than one
  script (941 to 944, 951 to 956, 961, 971, 972, 981, 986).
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and
  can miss a lower rule.
