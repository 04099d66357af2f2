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

The block is not signed off. The die is near 2:1: the bank is 165.24 x
111.51 um, with 10 um SRAM channels and the way logic in the strip under the
macro row, so the die derived from the partitions is 489.51 x 239.22 um
(2.05:1, 117,100 um2; `flow/FLOORPLAN.rst`).

- bank-17 is the bank with the partitions' slew limit, port skew pass and
  stack-column feeds. It is routed clean, and after its ECO (which now also
  repairs slew and delays early port registers on extracted parasitics) its
  whole signoff run ends SIGNOFF FAIL on one input path 0.8 ps short of setup
  at SS (`cfg_op[0]`), with IR (0.73%), DRC, LVS, routing, equivalence and
  the function checks passing and hold +13.3 ps at FF. It stays open on 24
  port registers up to 63.5 ps from the mean, 2 data pins over the 0.32 ns
  slew limit (bank-16: 22) and 7 clock pins over 60 ps at TT
  (`runs/bank-17.rst`).
- walker-17 (the SRAM clock step off) routed to one short at a descriptor
  SRAM's pin edge, -49.4 ps after routing; its ECO made setup +5.0 ps and
  stopped on the same short (`runs/walker-17.rst`). walker-18 adds the
  register-file power grid (own analysis: 0.48% / 0.89% against 1.0%), the
  slew limit and the port skew pass. It routed to one violation, -63.2 ps
  at SS after routing from the register files' reads; its ECO made setup
  +5.0 ps on signoff's parasitics but did not route clean and was stopped
  (`runs/walker-18.rst`). Its static IR drop now meets the walker's share:
  0.48% and 0.86% against 1.0% (walker-15: 2.51%).
- top-19 took the top's causes in turn: a reset register copy for each
  placement region (RTL), scan chains stitched after the regions, the region
  under the walker spread, and partition clock pins on chains of their own
  where the tree clocked them from across the walker. The global route went
  from 30,779 overflows (top-18) to 206 to 739 (`runs/top-19.rst`). top-20
  is the first top of the new die routed to GDS, on bank-16's and
  walker-17's routed views: -5.9 ps after its global route and 241 router
  violations left, 211 of them at bank 3's request pins (`runs/top-20.rst`).
- The final revision's bank (with the stash) is routed clean in the same
  outline and pins (bank-17f). Signoff's timing and layout groups on it read
  setup -4.7 ps at SS on two reset fan-out paths (none of the five worst
  touches the stash), IR, routing and parasitics passing, and its stash
  registers early and with slow clock pins (24 port registers up to 88.4 ps,
  65 clock pins up to 105.7 ps at TT). Its ECO stopped on a pin without an
  access point (DRT-1231).

The walker and top rows of the table below still come from the old die
(walker-15, top-17, 537.46 x 211.14 um) where no run of the new die has
reached signoff; each row names its run. Figures come from the runs in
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

![Routed top of the near-2:1 die (top-20): the four banks at the corners, the walker in the middle column with its SRAM tiers, the fan-out and return registers in the side channels and the slices at the mouths of the middle channel](doc/top_routed.png)

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Throughput at `QUEUE_DEPTH` 8 | stated beside depth 6 | 686.8 Mkeys/s (688.0 at depth 6) | `tb/depth_rate.sh 8`, testbench `workload` on a depth-8 build | stated |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +128.5 ps, TNS 0; final revision +82.7 ps | bank-16, bank-16f | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +27.8 ps, TNS 0 | walker-15 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -61.7 ps in the new die, inside the configuration master (top-20); -0.6 ps in the old | top-20, top-17 | open |
| Bank utilization (placed, before the tree) | 50%; final revision at most 56% | 49.8% in 165.24 x 111.51 um; final revision 54.5% | bank-16, bank-16f | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-16 | met |
| Die outline | 1.8:1 to 2.2:1, at most 120,000 um2, channels at most 12 um | 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.92 to 11.95 um channels | top-18 floorplan | met |
| Global route after the tree | no overflow | bank 0 (bank-17), walker 455 (walker-18), top 685 (top-20; top-18: 30,779) | bank-17, walker-18, top-20 | walker and top open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-14, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank -0.8 ps on one input path (bank-17); walker -63.2 ps (231 endpoints) on its routed database before the ECO (walker-18); top not signed off in the new die (old die: -53.7 ps, top-17) | bank-17, walker-18, top-17 | open |
| Signoff hold | 0 or more | bank +13.3 ps at FF, +30.7 ps at SS (bank-17); walker -19.4 ps at FF (6 endpoints, walker-18); top -15.9 ps at SS in the old die (top-17) | bank-17, walker-18, top-17 | bank met, walker and top open |
| Flat timing, whole block | 0 or more | func SS setup -119.6 ps, hold -57.6 ps; func FF setup +71.8 ps, hold -25.2 ps; shift hold -18.9 ps (SS) and -13.3 ps (FF) | top-17 on walker-15 and bank-14 | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 222 ps across the partitions and 273 ps with the top's registers at SS; registers within each level spread 113 ps (walker), 153 ps (bank) and 202 ps (top) | top-17 | open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.73% (bank-17); walker 0.48% (VDD) and 0.86% (VSS) with the register-file grid (walker-18; walker-15: 2.51%); top 7.84% with the old grid (top-17), 1.51% and 1.49% with the new grid on a trial route of the new die; sum by `scripts/ir_sum.sh` not run in the new die | bank-17, walker-18, top-17 | bank and walker met, top open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 68.2 ps on 7 of 6,129 pins and 63.5 ps on 24 of 607 port registers (bank-17); walker 181.5 ps on 88 of 8,962 pins and 74.5 ps on 121 of 1,386 (walker-18); top 120.8 ps and 92.6 ps in the old die (top-17) | bank-17, walker-18, top-17 | open |
| Routing, DRC, LVS | clean | bank clean (bank-17); walker routed to 1 router violation (walker-18), LVS clean; top routed to 241 router violations at bank 3's request pins (top-20) | bank-17, walker-18, top-20 | walker and top open |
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
| `make bank-eco`, `make walker-eco` | a level's timing ECO on its routed database, with parasitics from signoff's own extraction of it (`flow/scripts/eco_timing.tcl`): slew repair, early port registers delayed, setup and hold repair, and the router's leftover nets routed again; bank-17's routed clean, walker-18's did not |
| `make handoff` | GDS, LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and SDC of both modes of every level, from its final database (the ECO's where there is one), under `build/handoff/LEVEL/` with a MANIFEST (`HANDOFF_LEVELS`, `HANDOFF_DIR`); builds no level, and has been run on the bank only |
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

- Walker (walker-18): the register-file grid is in, but the route is not
  closed. After routing it reads -63.2 ps at SS (231 endpoints), from the
  key register files' read data into `hash_partial`: the register files'
  clock buffers hang on a level-2 net of the tree and come about 140 ps
  after the gated hash registers. Its ECO made setup +5.0 ps on signoff's
  parasitics but routed 2,406 nets again and stood at 1,000 router
  violations for three rounds, so it was stopped. walker-18 also reads 150
  slew pins over 0.32 ns at SS, 121 of 1,386 port registers up to 74.5 ps
  from the mean and 88 clock pins up to 181 ps at TT; its IR drop passes
  (0.48% and 0.86%) (`runs/walker-18.rst`).
  walker-17's detailed route and ECO kept one short at port 1's descriptor
  SRAM pin edge (`runs/walker-17.rst`).
- Top (new die): top-20 is placed, treed and routed on bank-16's and
  walker-17's routed views; the router ended with about 270 violations,
  nearly all in the east channel at the height of bank 3's request pins,
  where 447 `req_data` pins stand within 28 um of the bank's edge on
  consecutive tracks (`runs/top-20.rst`). The bank's request pins need to be
  spread over more of its edge, which moves the walker's bank pins with them.
  No top has been signed off in the new die, so there is no flat timing, IR
  sum, hierarchy clock report or top DRC and LVS for it.
- Bank (bank-17): one input path 0.8 ps short of setup at SS, 24 way-pipeline
  port registers up to 63.5 ps early (the project's port skew pass does not
  find the same port registers as signoff), 7 clock pins up to 68.2 ps at TT
  and 2 data pins over the slew limit.
- Final revision: the bank is routed (bank-17f) but not through its ECO,
  the walker is the base revision's, and no final top has been built;
  hand-off, the final revision's signoff and release 1.0 are open.
- The top grid meets its share only while the chip's grid above M9 joins
  every M9 strap of each rail at least every 21.6 um; that pitch is a
  requirement on the chip (`doc/integration.rst`).
- `make signoff` now signs off the base and then the final revision; it has
  not been run end to end since those changes, so release 1.0 has no
  clean-checkout record yet.
- Flow identifiers: some FLW message numbers are used by more than one
  script (941 to 944, 951 to 956, 961, 971, 972, 981, 986).
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and
  can miss a lower rule.
