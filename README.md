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

The bank of the base revision is signed off: bank-19's whole signoff run
ends **SIGNOFF PASS cls_bank** (`runs/bank-19.rst`). The walker, the final
revision's bank and both tops are not. The die is near 2:1: the bank is
165.24 x 111.51 um, with 10 um SRAM channels and the way logic in the strip
under the macro row, so the die derived from the partitions is 489.51 x
239.22 um (2.05:1, 117,100 um2; `flow/FLOORPLAN.rst`).

- Bank, base (bank-19: bank-18's routed database with the timing ECO run
  again): SIGNOFF PASS, 26 groups passed. Setup +3.5 ps at SS, hold
  +10.0 ps at FF, port skew 31.4 ps of 41.65, clock-pin slew 50.7 ps of
  60 at TT, data slew 0.310 ns of 0.32, IR 0.80% and 0.77% of 1.0%, DRC,
  LVS and routing clean; bench, coverage (100% lines, 98.6% branches) and
  mutants (29 of 30, 20 of 20) pass. The ECO's new clock passes closed
  bank-18's three open items: delay buffers out ahead of the ungated
  register tree (its leaf nets had come 27 to 45 ps after the mean), a
  split of the one leaf net with 90.4 ps of clock-pin slew at SS, and slew
  repair 10% under the limit. The project's layout check (28 of 28) and
  scan flush (23 chains of 266 to 267) pass; its clock report fails on its
  register spread item (94.9 ps at SS against 41.65), as in every run.
- Bank, final revision (bank-19f, the stash in the same outline and pins):
  SIGNOFF OPEN, 25 groups passed; open are 1 of 614 port registers at
  49.3 ps (a staging word register behind its gate, late) and the record.
  Setup +23.4 ps at SS on the stash's compare path into `u_pick.rsp_data`
  (review finding R7), hold +7.8 ps at FF, clock-pin slew 55.5 ps, IR
  0.53% and 0.59%.
- Walker (walker-19, routed): its ECO with the same passes did not route
  (11,987 violations after eight rounds of a full reroute, where the
  walker's own route had 1,247 after four) and was stopped, so its routed
  database stands. Its signoff run reads setup -79.8 ps at SS from the key
  register files' read data into `hash_partial`, hold -2.4 ps at FF, 148
  slew pins, 9 of 1,386 port registers up to 82.0 ps off, clock-pin slew
  131.9 ps, and 4 router violations (3 shorts) at the lower west corner of
  port 1's descriptor SRAM, where its `rtl` group now also fails
  (`runs/walker-19.rst`).
- Tops (top-23, top-23f): built by make on the banks' ECO views and the
  walker's routed views, with the partitions' data inputs held to 80 ps of
  transition, then repaired by the top's ECO, which also aligns the
  partitions' clock pins on signoff's extraction. Both route clean. top-23's
  signoff groups (all but the function groups, DRC and levels) read setup
  -22.4 ps at SS on 5 endpoints (the key slice into the walker's key
  inputs), hold +0.9 ps, 3 slew pins, 11 of 374 port registers 42.7 ps off
  at FF, IR 1.50% and 1.49% of 2.0% (summed with the partitions 2.20%
  and 2.27% of 3%, IR SUM PASS), LVS pass; top-23f reads setup -13.5 ps,
  hold -11.9 ps at FF on 3 scan inputs and 12 slew pins, with its clocks
  passing and IR 1.50% and 1.50% (summed 2.01% and 2.08%, IR SUM PASS)
  (`runs/top-23.rst`).
- Flat timing of top-23 with both partitions (every netlist and its
  parasitics) reads setup -105.4 ps and hold -36.8 ps at SS, hold -39.8 ps
  at FF: the worst setup paths are `scan_in` ports into the banks' queue
  registers' scan inputs, timed in the functional mode. The top's
  alignment of the partitions compares their late arrival with signoff's
  mean, which lies midway between early and late, so the partitions are
  aligned about 5% (some 40 ps at SS) early. The flow now aligns late
  arrival with late arrival; no top has been built with that yet
  (`runs/top-22.rst`, `runs/top-23.rst`).

Each row of the table below names the run that gave its figures. Figures
come from the runs in [runs/runs.rst](runs/runs.rst) on the commit that
carries this README.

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
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -44.2 ps (top-23), repaired to -37.0 ps by the tree stage; final revision -126.8 ps (top-23f), -43.3 ps after the tree | top-23, top-23f | open |
| Bank utilization (placed, before the tree) | 50%; final revision at most 56% | 49.8% in 165.24 x 111.51 um; final revision 54.5% | bank-16, bank-16f | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-16 | met |
| Die outline | 1.8:1 to 2.2:1, at most 120,000 um2, channels at most 12 um | 489.51 x 239.22 um (2.05:1, 117,100 um2), 11.92 to 11.95 um channels | top-18 floorplan | met |
| Global route after the tree | no overflow | bank 0 (bank-18), walker 710 (walker-19), top 0 (top-23, top-23f; top-20: 685) | bank-18, walker-19, top-23 | walker open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267 (bank-19); walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-19, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank +3.5 ps (bank-19, SIGNOFF PASS); final bank +23.4 ps on the stash's compare path (bank-19f); walker -79.8 ps on 283 endpoints (walker-19, routed); top -22.4 ps on 5 endpoints (top-23); final top -13.5 ps on 5 (top-23f) | bank-19, bank-19f, walker-19, top-23, top-23f | bank and final bank met, walker and tops open |
| Signoff hold | 0 or more | bank +10.0 ps at FF, +34.6 ps at SS (bank-19); final bank +7.8 ps (bank-19f); walker -2.4 ps at FF on 1 endpoint (walker-19); top +0.9 ps (top-23); final top -11.9 ps at FF on 3 (top-23f) | bank-19, bank-19f, walker-19, top-23, top-23f | walker and final top open |
| Flat timing, whole block | 0 or more | func SS setup -105.4 ps, hold -36.8 ps; func FF setup +115.2 ps, hold -39.8 ps; shift SS hold -25.0 ps, FF -30.2 ps; worst setup from `scan_in` ports into the banks' scan inputs in the functional mode ; final revision: func SS setup -64.1 ps, hold -11.2 ps, FF hold -34.7 ps, shift FF hold -21.4 ps | top-23 on bank-19 (ECO) and walker-19 (routed); top-23f on bank-19f | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | late arrival at SS in flat timing: top's clk registers 859.8 ps on average, banks 764.9 to 782.4 ps, walker 751.5 ps; earliest to latest register: top 748.3 to 979.1 ps, banks 705.1 to 817.5 ps, walker 682.2 to 853.9 ps | top-23 flat | open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.80% and 0.77% (bank-19); final bank 0.53% and 0.59% (bank-19f); walker 0.50% and 0.46% (walker-19); top 1.50% and 1.49% with every partition's power (top-23, its IR group run again once the walker's report was in); sum by `scripts/ir_sum.sh` 2.20% VDD at bank 1 and 2.27% VSS at bank 2, IR SUM PASS; final top 1.50% and 1.50% (top-23f, its IR group run again: its first run found no partition's power), summed 2.01% VDD at the walker and 2.08% VSS at bank 2, IR SUM PASS | bank-19, bank-19f, walker-19, top-23, top-23f | met |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 50.7 ps and 31.4 ps (bank-19); final bank 55.5 ps, and 49.3 ps on 1 of 614 (bank-19f); walker 131.9 ps on 38 of 8,962 pins and 82.0 ps on 9 of 1,386 (walker-19); top 25.5 ps, and 42.7 ps at FF on 11 of 374 (top-23); final top met (top-23f) | bank-19, bank-19f, walker-19, top-23, top-23f | bank and final top met; final bank, walker and top open |
| Routing, DRC, LVS | clean | bank and final bank clean, DRC and LVS pass (bank-19, bank-19f); walker 4 router violations and 3 LVS shorts at port 1's descriptor SRAM (walker-19); tops routed clean, LVS pass on top-23, DRC not run (top-23, top-23f) | bank-19, bank-19f, walker-19, top-23 | walker and top DRC open |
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
| `make bank-eco`, `make walker-eco` | a level's timing ECO on its routed database, with parasitics from signoff's own extraction of it (`flow/scripts/eco_timing.tcl`): delay buffers out ahead of the ungated tree, clock nets split for clock-pin slew, early port registers delayed and late ones moved, slew repair 10% under the limit, setup and hold repair, and the router's leftover nets routed again; bank-19's and bank-19f's routed clean, walker-19's did not |
| `make handoff` | GDS, LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and SDC of both modes of every level, from its final database (the ECO's where there is one), under `build/handoff/LEVEL/` with a MANIFEST (`HANDOFF_LEVELS`, `HANDOFF_DIR`); builds no level, and has been run on the bank only (bank-19, signed off) |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
| `make bench-check-faults` | the top testbench's staging refusal, flow-rate bound and retirement time limit, each on a planted RTL fault |
| `make bank-pin-table` | the bank pin table that the walker's bank-facing pins follow, from the placed bank |
| `make scan-flush LEVEL=cls_bank ODB=...` | a scan flush of every chain of a level |
| `make check-layout LEVEL=...`, `make clock-report LEVEL=...` | the project's own layout and clock checks on a final database |
| `make images LEVEL=...` | the level's picture of blocks, placement density and global-route congestion from its placed database (`doc/cls_bank_layout.png`) |
| `make ... REVISION=final` | the final revision, with the banks' stash, into `build/final` (signoff configurations `signoff/*_final.toml`) |

The test command is `make ci` (called by `.ci/run`). Its flow part takes the bank through placement and its checks, and synthesizes the walker and the top, the top against the bank's placed views and the walker's synthesized ones; its function part runs the four signoff function runs with at most three testbench compiles at a time. A fresh clone of commit 09bca8f took 1,882 s on this machine, shared with the flow's runs, with 18 of 18 checks passing (the last landed CI took 1,854 s). `scripts/flat_timing.sh`
times the whole block flat from every level's final netlist and parasitics.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- Walker (walker-19): its ECO does not route. With every net rerouted on
  its guides the router stood at 11,987 violations after eight rounds and
  was stopped; walker-18's incremental ECO stood at 1,000 after eight. Its
  routed database keeps the 4 router violations at the lower west corner of
  port 1's descriptor SRAM (walker-17 to walker-19 alike), which are also
  3 LVS shorts and, it is taken, the cause of its `rtl` group's new
  failure. Setup is -79.8 ps at SS from the key register files' read data
  into `hash_partial`, whose wire to its first gate the global route reads
  at 221 ps; three descriptor SRAM clock nets with one sink each read 78.5
  to 104.1 ps of slew at SS, which a split cannot help. The next walker run
  needs room at that SRAM corner and the hash logic nearer the register
  files, from placement (`runs/walker-19.rst`).
- Tops (top-23, top-23f): setup -22.4 ps and -13.5 ps on the key slice's
  paths into the walker's key inputs, 11 port registers 42.7 ps off at FF
  (top-23), hold -11.9 ps on 3 scan inputs and 12 slew pins on scan
  outputs (top-23f); DRC not run. Both are built on the walker's routed
  views, not an ECO's. Their alignment of the partitions' clocks compared
  late arrival with signoff's midway mean and left them about 40 ps early
  at SS (now late with late: a trial of the tree stage on top-23's
  placement repaired to -2.9 ps of setup against -37.0); flat timing reads -105.4 ps of setup, worst on
  `scan_in` into the banks' scan inputs in the functional mode
  (`runs/top-23.rst`).
- Final bank (bank-19f): 1 of 614 port registers 49.3 ps late at SS, on a
  leaf net of a staging word's gate with no earlier leaf of that gate in
  reach; the record waits for it.
- The ECOs of bank-19, top-23 and top-23f each stopped on a pin without
  an access point (DRT-1231) in a dense patch of cells; rerouting the nets
  of the cells within 2 um of that pin got each through on its next
  attempt. The final bank's ECO did not stop.
- Hand-off of the walker and the tops, and release 1.0, are open.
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
