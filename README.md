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

- The bank's pins now stand at an even pitch over the 62 um of its edge
  nearest the middle channel (the request data over 43 um instead of 28),
  and the walker's pins follow them. With them the top's global route has
  no overflow and its router finishes clean in 7 rounds and about 12
  minutes (top-21 and top-22), where top-20 left 241 violations at bank 3's
  request pins after 2 h 29 min (`runs/top-21.rst`).
- bank-18 (spread pins, scan ports' registers in the port skew pass, ECO
  with hold margin and an access-point retry) is routed clean, and its whole
  signoff run meets every slack item: setup +8.2 ps at SS, hold +10.7 ps at
  FF; IR 0.80% and 0.77%, DRC, LVS, routing and the function checks pass.
  Open: 4 of 607 port registers up to 44.6 ps late, 16 clock pins up to
  83.4 ps at TT on leaf nets of gated branches, 6 data pins up to 0.351 ns
  (`runs/bank-18.rst`).
- walker-19 (SRAM clock buffers at their tap, the register tree's balance,
  spread bank pins) routed to 4 violations at the lower corner of port 1's
  descriptor SRAM, the spot where walker-17 and walker-18 also stopped, and
  read -79.8 ps at SS on signoff's parasitics from the register files' reads
  into `hash_partial`; its ECO (setup repair to -12.8 ps) is rerouting every
  net (`runs/walker-19.rst`).
- top-22 is the first top of the near-2:1 die with a clean route, on
  bank-18's ECO views and walker-19's routed views, and the first with the
  top's own ECO stage. Signoff's groups (all but the function groups, the
  levels check and DRC) read setup -3.1 ps at SS on one endpoint, output
  setup -2.7 ps on four, hold -0.2 ps at FF on one, and 20 slew pins; port
  skew, clock-pin slew, routing, LVS and IR (1.40% and 1.49% against 2.0%)
  pass. Flat timing on the same views reads -108.1 ps of setup and -43.5 ps
  of hold, mostly on partition inputs that the top drives with slow slews,
  which the partitions' views do not see (`runs/top-22.rst`).
- The final revision's bank (bank-18f) is routed in the same outline and
  pins. Its first signoff run read -71.5 ps at SS on the reset register's
  paths into the stage-6 clock gates of the stash and two ways, through two
  delay cells that the ECO's slew repair had used as buffers; the ECO now
  frees the delay cells for hold repair only. After the second ECO the
  signoff timing reports read setup +14.8 ps at SS, on the stash's compare
  path into `u_pick.rsp_data` (review finding R7), and hold +9.1 ps at FF;
  that whole run had not given its verdict when these figures were written
  (`runs/bank-18f.rst`).

Each row of the table below names the run that gave its figures; the walker's
clock row still comes from walker-18, since walker-19 has no signoff run of
its own yet. Figures come from the runs in [runs/runs.rst](runs/runs.rst)
on the commit that carries this README.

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
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +27.8 ps, TNS 0 | walker-15 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -45.5 ps in the new die (top-22), repaired to -16.0 ps by the tree stage; -0.6 ps in the old | top-22, top-17 | open |
| Bank utilization (placed, before the tree) | 50%; final revision at most 56% | 49.8% in 165.24 x 111.51 um; final revision 54.5% | bank-16, bank-16f | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-16 | met |
| Die outline | 1.8:1 to 2.2:1, at most 120,000 um2, channels at most 12 um | 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.92 to 11.95 um channels | top-18 floorplan | met |
| Global route after the tree | no overflow | bank 0 (bank-18), walker 710 (walker-19), top 0 (top-21, top-22; top-20: 685) | bank-18, walker-19, top-22 | walker open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-14, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank +8.2 ps (bank-18); walker -79.8 ps on its routed database before the ECO (walker-19); top -3.1 ps on 1 endpoint after its ECO, and output setup -2.7 ps on 4 (top-22); final bank +14.8 ps after its second ECO (timing reports of an unfinished run; -71.5 ps after the first) | bank-18, walker-19, top-22, bank-18f | bank and final bank met, walker and top open |
| Signoff hold | 0 or more | bank +10.7 ps at FF, +31.8 ps at SS (bank-18); walker +2.2 ps at FF before its ECO (walker-19); top -0.2 ps at FF on 1 endpoint (top-22); final bank +9.1 ps (bank-18f) | bank-18, walker-19, top-22, bank-18f | top open |
| Flat timing, whole block | 0 or more | func SS setup -108.1 ps, hold -38.1 ps; func FF setup +122.0 ps, hold -43.5 ps; shift SS hold -10.5 ps; mostly partition inputs driven with slow slews that the views do not see | top-22 on bank-18 (ECO) and walker-19 (routed) | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 222 ps across the partitions and 273 ps with the top's registers at SS; registers within each level spread 113 ps (walker), 153 ps (bank) and 202 ps (top) | top-17 | open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.80% and 0.77% (bank-18); walker 0.48% and 0.86% (walker-18); top 1.40% and 1.49% (top-22); sum by `scripts/ir_sum.sh` not run, since the walker's current signoff run has not finished | bank-18, walker-18, top-22 | each level met, sum open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 83.4 ps on 16 of 6,129 pins and 44.6 ps on 4 of 607 port registers (bank-18); walker 181.5 ps on 88 of 8,962 pins and 74.5 ps on 121 of 1,386 (walker-18); top met, 23.7 ps and 39.7 ps (top-22) | bank-18, walker-18, top-22 | bank and walker open |
| Routing, DRC, LVS | clean | bank clean, DRC and LVS pass (bank-18); walker routed to 4 router violations at port 1's descriptor SRAM (walker-19); top routed clean, LVS pass, DRC not run (top-22) | bank-18, walker-19, top-22 | walker and top DRC open |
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

- Walker (walker-19): the route stops at one spot, the lower west corner of
  port 1's descriptor SRAM, where the register file's read data nets meet a
  VDD shape on M3 (walker-17, walker-18 and walker-19 alike); the ECO now
  leaves up to one violation there for signoff to report. Setup after
  routing is -79.8 ps at SS from the key register files' read data into
  `hash_partial`, whose wire to its first gate the global route reads at
  221 ps; the ECO's repair reaches -12.8 ps, on the receipt gates' enables.
  Clock-pin slew and late port registers are walker-18's figures until the
  walker's next signoff run (`runs/walker-19.rst`).
- Top: top-22 routes clean and its own signoff groups are within 3.1 ps of
  closing, but it ran on walker-19's routed views (before the walker's ECO),
  and DRC was not run. Flat timing reads -108.1 ps of setup and -43.5 ps of
  hold, mostly on partition inputs that the top drives with slow slews
  (a bank's input hold cell took 279 ps at 294 ps of slew against 86 ps in
  the bank's own run), which the partitions' views, with one number a
  pin, do not see (`runs/top-22.rst`). The IR sum waits for the walker's signoff run.
- Bank (bank-18): 4 port registers up to 44.6 ps late, 16 clock pins up to
  83.4 ps at TT on leaf nets of gated branches wider than the 20 um cluster
  limit, and 6 data pins up to 0.351 ns over the slew limit.
- Final revision: the bank (bank-18f) is routed in the base outline and
  pins with the stash; after its second ECO its timing meets (+14.8 ps
  setup, +9.1 ps hold), but its whole signoff run has no verdict yet, and
  its first run was open on 26 port registers (rst_n_q up to 65.9 ps late),
  36 clock pins up to 87.5 ps and 3 slew pins. The walker is the base
  revision's, taken through links. No final top has been built; hand-off of
  the walker and the top and release 1.0 are open.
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
