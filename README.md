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
- Walker (walker-21 and walker-22: walker-20's routed database and its
  timing ECO, by make). The ECO now routes every net again from a fresh
  global route through the flow's own route stages, since walker-20's
  incremental ECO route of 4,066 nets had stopped at 89,786 violations; and
  it moves the SRAM clock buffers 5 um off the core's edge rows. walker-21
  (the global route's repair left out) routed clean in 43 min, and its
  signoff run clears the IR miss (VDD 0.48%, VSS 0.52%, against walker-20's
  1.49% at the north tier's buffer in the top row), takes port skew from 21
  registers to 3 (68.5 ps) and clock-pin slew from 48 pins to 13 (120.9
  ps), but reads setup -196.7 ps at SS, hold -17.1 ps at FF and 75 slew
  pins: the fresh global route sent nets on detours (one net of eight loads
  486 um of guides against 150 um, 36 fF against 19 fF) and nothing
  repaired them before the detailed route (`runs/walker-21.rst`).
  walker-22 keeps the global route's repair: the flow's own final report
  reads -76.3 ps (TNS -2.67 ns), one router violation left, not signed off
  (`runs/walker-22.rst`). Its second ECO pass (walker-23, on signoff's
  extraction of walker-22, setup repaired by sizing alone to +5.1 ps on its
  own timing, 1,756 nets to reroute among the kept wires) stopped twice on
  a pin without an access point, and one run of it was killed by the
  machine's memory limit; it did not route in the session.
- Tops (top-25, top-25f, then top-26, top-26f: by make, from synthesis, on
  bank-19's and bank-20f's ECO views and walker-20's routed views; their
  ECO passes on walker-22's views). Output port buffers now stand at their
  ports, which cleared the scan-output slew misses (top-24f: 17 scan outputs
  over 0.32 ns; top-25f: 2 inner pins at 0.323 ns and no port; top-26f:
  none); the top reads a run-time copy of the
  technology LEF whose V6 cuts keep the DRC deck's 45 nm, which cleared the
  V6 markers (top-25f's DRC: none on the 236 sampled windows, against 16 in
  top-24f); and a second ECO pass repairs on the extraction of the first,
  setup by sizing alone. top-26f's signoff run (every group): setup +2.5 ps
  at SS and hold +0.5 ps at FF, met at every corner in both modes; data
  slew, clocks (port skew 27.4 ps, clock-pin slew 42.3 ps), IR (1.40% and
  1.50% of 2.0%), LVS, routing, power, bench, coverage, mutants and
  gate-level simulation pass, and DRC finds no marker on its sampled
  windows. The run ends SIGNOFF FAIL: its DRC, slack and electrical groups
  also failed on top-24f's pending rows, which no longer matched a miss
  and are now removed; it fails on output setup (-1.6 ps on 2 outputs,
  `res_tag[21]`), on
  the walker's LEF (the layout was floorplanned with walker-20's abstract,
  whose obstructions end 36 nm higher than walker-22's), and on the levels
  check (the walker fails). Flat timing of top-26f with bank-20f and
  walker-22 reads setup -68.2 ps at SS (inside walker-22) and hold -21.1 ps
  at FF (`key_data[83]` into the key slice); the levels' mean arrivals lie
  within 62 ps at SS. The base top's ECO (top-26) ended each of its three
  attempts on one M4 spacing violation against bank 1's obstruction in the
  last 67 nm before its west edge, where top-25's had ended too; it has no
  ECO database from the session, and its last signoff figures stay
  top-24's (`runs/top-25.rst`, `runs/top-26.rst`).

Each row of the table below names the run that gave its figures, recorded
in [runs/runs.rst](runs/runs.rst). The runs named above ran on these
commits: bank-19 on 5daaeb1 (repeated on 5bb11de), bank-20f's ECO on 2dbc30e and its recorded
signoff run on 06cfc61, walker-20 to its route on 99218fb and a965f27,
walker-21 on ccf4f6d (its signoff run on 6642f35's configuration),
walker-22 on bfc9b53, top-25 and top-25f on a95b634 (top-25f's signoff
groups and its first trial of the second pass on ea70cac), top-26f's two
ECO passes on 6642f35, its signoff run and flat timing on 6642f35's
configuration, and top-26's ECO passes on b825657.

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
| `make walker-eco2`, `make top-eco2` | the second ECO pass, on signoff's extraction of the first pass's database: setup repaired by sizing alone, and only the changed nets routed again; the walker's and the top's final views come from it |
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

- Walker: not signed off. walker-22 (the ECO from a fresh global route,
  with the global route's repair) reads -76.3 ps at SS in the flow's own
  final report, through nets that the detailed route made longer than the
  global route's estimate (a BUFx5 on 49 fF, a NAND2x2 on 31 fF into a
  clock gate's enable), and keeps one router violation. walker-21's signoff
  run, the last on the walker, adds hold -17.1 ps at FF, 75 slew pins,
  13 clock pins over 60 ps at TT and 3 port registers up to 68.5 ps late.
  The second ECO pass (incremental, setup by sizing alone) stopped on pins
  without an access point (DRT-1231) in both of its attempts; the walker's
  incremental routes have stopped so since walker-20, while its routes from
  a fresh global route converge (`runs/walker-21.rst`, `runs/walker-22.rst`).
- Tops: top-26f fails on output setup (-1.6 ps), on its walker LEF (the top
  is floorplanned again once the walker's final abstract exists, since every
  walker ECO moves the LEF's obstruction edge), and on levels; flat timing
  reads setup -68.2 ps at SS inside walker-22 and hold -21.1 ps at FF on
  the key inputs into the key slice. The base top's ECO (top-26) stops on
  one M4 spacing violation at bank 1's west edge in every attempt, a cause
  not yet traced (`runs/top-26.rst`).
- The ECOs of bank-19, top-23 and top-23f each stopped on a pin without
  an access point (DRT-1231) in a dense patch of cells; rerouting the nets
  of the cells within 2 um of that pin got each through on its next
  attempt. The final bank's ECOs (bank-19f, bank-20f) did not stop.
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
