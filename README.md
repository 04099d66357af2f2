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

## Status

The block is not signed off. This revision of the floorplan makes the die
near 2:1: the bank became 165.24 x 111.51 um, with 10 um SRAM channels and
the way logic in the strip under the macro row, so the die derived from the
partitions is 489.51 x 239.22 um (2.05:1, 117,100 um2; `flow/FLOORPLAN.rst`).

- bank-16 is placed (49.8%), built, routed clean and through its ECO stage,
  and its whole signoff run meets setup (+2.2 ps at SS), hold (+6.4 ps at
  FF), IR (0.71% against 1.0%), DRC, LVS and routing. It stays open on 24 port
  registers up to 65.6 ps from the mean, the clock-pin slew of 4 pins (64.1
  ps against 60) and the data slew of 22 pins (0.360 ns against 0.32). The
  run's verdict was SIGNOFF FAIL on its record check alone, whose figures
  were those of bank-14; they were renewed from the same database with
  `signoff run signoff/cls_bank.toml --only ... --record` (`runs/bank-16.rst`).
- walker-16 keeps its outline with its bank pins at the new heights. It is
  placed (52.9%) and built, and its detailed route reached 1 violation and
  was stopped after 48 rounds, so it has no routed database and no signoff
  run in the new die (`runs/walker-16.rst`).
- top-18 is the new die, placed and built on the partitions' tree-stage
  views; its core reset distribution misses setup by 315 ps after
  placement and its global route overflowed, so it was not routed
  (`runs/top-18.rst`).
- The final revision's bank (with the stash) places at 54.5% in the same
  outline with the base revision's pins (bank-16f, placed WNS +82.7 ps).

The walker and top figures of the whole-run table rows below come from the
old die (walker-15, top-17, 537.46 x 211.14 um) where no run of the new die
has reached signoff; each row names its run. Figures come from the runs in
[runs/runs.rst](runs/runs.rst) on the commit that carries this README.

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

![Routed top (top-17): the four banks at the corners, the walker in the middle column, the fan-out and return registers in the channels](doc/top_routed.png)

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Throughput at `QUEUE_DEPTH` 8 | stated beside depth 6 | 686.8 Mkeys/s (688.0 at depth 6) | `tb/depth_rate.sh 8`, testbench `workload` on a depth-8 build | stated |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +128.5 ps, TNS 0; final revision +82.7 ps | bank-16, bank-16f | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +27.8 ps, TNS 0 | walker-15 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -315.4 ps in the new die (core reset distribution); -0.6 ps in the old | top-18, top-17 | open |
| Bank utilization (placed, before the tree) | 50%; final revision at most 56% | 49.8% in 165.24 x 111.51 um; final revision 54.5% | bank-16, bank-16f | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-16 | met |
| Die outline | 1.8:1 to 2.2:1, at most 120,000 um2, channels at most 12 um | 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.92 to 11.95 um channels | top-18 floorplan | met |
| Global route after the tree | no overflow | bank 0 (bank-16), walker 502 (walker-16), top 30,779 (top-18) | | walker and top open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-14, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank +2.2 ps (bank-16); walker -59.3 ps (178, TNS -3.6 ns) and top -53.7 ps (6), outputs -33.2 ps, in the old die | bank-16, walker-15, top-17 | bank met, walker and top open |
| Signoff hold | 0 or more | bank +6.4 ps at FF, +37.8 ps at SS (bank-16); walker -4.1 ps at FF (9) and top -15.9 ps at SS (45) in the old die | bank-16, walker-15, top-17 | bank met, walker and top open |
| Flat timing, whole block | 0 or more | func SS setup -119.6 ps, hold -57.6 ps; func FF setup +71.8 ps, hold -25.2 ps; shift hold -18.9 ps (SS) and -13.3 ps (FF) | top-17 on walker-15 and bank-14 | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 222 ps across the partitions and 273 ps with the top's registers at SS; registers within each level spread 113 ps (walker), 153 ps (bank) and 202 ps (top) | top-17 | open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.71% (bank-16); walker 2.51% (walker-15); top 7.84% with the old grid (top-17), 1.51% and 1.49% with the new grid on a trial route of the new die; sum by `scripts/ir_sum.sh` not run in the new die | bank-16, walker-15, top-17 | bank met, walker and top open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 64.1 ps on 4 of 6,129 pins and 65.6 ps on 24 of 607 port registers (bank-16; bank-14: 238.2 ps on 1,159 and 79.9 ps on 80); walker 113.5 ps and 45.8 ps and top 120.8 ps and 92.6 ps in the old die | bank-16, walker-15, top-17 | open |
| Routing, DRC, LVS | clean | bank clean (bank-16); walker routed to 1 violation and stopped (walker-16); top not routed in the new die (top-18) | bank-16, walker-16, top-18 | walker and top open |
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
| `make signoff` | every level to GDS, then signoff at each level and the project's own checks on the routed layouts (`scripts/signoff_step.sh`, `scripts/signoff_summary.sh`); the bank and walker parts run side by side, and the top part waits for both; run from a clean checkout as release-1 |
| `make bank-eco`, `make walker-eco` | a level's timing ECO on its routed database, with parasitics from signoff's own extraction of it (`flow/scripts/eco_timing.tcl`); bank-16's resized one cell and routed clean, the walker's has not run |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level under `build/handoff/` |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
| `make bench-check-faults` | the top testbench's staging refusal, flow-rate bound and retirement time limit, each on a planted RTL fault |
| `make bank-pin-table` | the bank pin table that the walker's bank-facing pins follow, from the placed bank |
| `make scan-flush LEVEL=cls_bank ODB=...` | a scan flush of every chain of a level |
| `make check-layout LEVEL=...`, `make clock-report LEVEL=...` | the project's own layout and clock checks on a final database |
| `make images LEVEL=...` | the level's picture of blocks, placement density and global-route congestion from its placed database (`doc/cls_bank_layout.png`) |
| `make ... REVISION=final` | the final revision, with the banks' stash, into `build/final` (signoff configurations `signoff/*_final.toml`) |

The test command is `make ci` (called by `.ci/run`). Its flow part takes the bank through placement and its checks, and synthesizes the walker and the top, the top against the bank's placed views and the walker's synthesized ones; its function part runs the four signoff function runs with at most three testbench compiles at a time. A fresh clone on 4 CPUs took 2,789 s with 18 checks passing (the last landed CI took 3,250 s). `scripts/flat_timing.sh`
times the whole block flat from every level's final netlist and parasitics.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- Walker (new die): its detailed route stood at 1 violation from round 31
  and was stopped after 48 rounds. Its tree is worse than walker-15's: the
  SRAM clock step moved all 21 SRAM clock buffers to the root of the free
  register tree, which spread the registers over 188 ps (walker-15: 95) and
  left the slot gates' enables 80 ps later, so the tree stage ended at
  -44.0 ps and the global route at -74.4 ps (`runs/walker-16.rst`). The
  step should stop below the root or measure the mean after each move.
  walker-15's misses (setup -59.3 ps, hold -4.1 ps, 127 slew pins, IR 2.51%,
  port skew and clock slew) are the last signed-off figures.
- Top (new die): the core reset is one register driving the synchronous
  reset of every top register; placed, its net crosses the walker column
  three times through channel crossings (-315.4 ps). The tree clocks the
  top's registers at 731 ps at SS, a bank clock pin moved across the walker
  arrives 130 ps late and cannot be aligned by delaying, and the global
  route overflowed 30,779 times, where its repair also stopped on the
  dont_touch channel crossings (`runs/top-18.rst`). No top has been routed
  or signed off in the new die, so there is no flat timing, IR sum, hierarchy
  clock report or top DRC and LVS for it.
- Bank (bank-16): port skew (24 of 607 port registers, up to 65.6 ps, early
  way pipeline gates), clock-pin slew of 4 pins (64.1 ps) and data slew of
  22 pins (0.360 ns) at SS.
- The top grid meets its share only while the chip's grid above M9 joins
  every M9 strap of each rail at least every 21.6 um; that pitch is a
  requirement on the chip (`flow/FLOORPLAN.rst`).
- The final revision's layout (bank-16f) is placed only, and its stash's
  stage-7 timing has no routed run. Its RTL (`make ... REVISION=final`, the
  `CLS_FINAL` define), model and testbench pass bench, coverage and mutants
  at the top and the bank ([doc/verification.rst](doc/verification.rst));
  the base netlists stay identical to the frozen ones.
- The locked limits' rows for `rst_n`, `aresetn` and the scan ports are
  gone with the new top limits; no top run has checked them yet.
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and
  can miss a lower rule.
