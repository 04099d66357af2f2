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

Both revisions' banks are signed off, and the walker and both tops are
not. The banks were built again by make from an empty build folder
(bank-21, bank-21f): their whole signoff runs end **SIGNOFF PASS
cls_bank** and **SIGNOFF PASS cls_bank_final** (`runs/bank-21.rst`). The
die is near 2:1: the bank is 165.24 x 111.51 um, with 10 um SRAM channels
and the way logic in the strip under the macro row, so the die derived
from the partitions is 489.51 x 239.22 um (2.05:1, 117,100 um2;
`flow/FLOORPLAN.rst`).

This machine's build folder was lost, with every database and signoff run
of the runs below. make rebuilt from an empty build folder at commit
467664e (`runs/walker-31.rst`): the walker through routing (walker-31,
whose placement, tree, global route, 19 router rounds and final report
repeat walker-27's figures exactly), the base bank through its ECO
(bank-22, +13.84 ps in the flow's final report, bank-21's signoff +13.8
ps), the final bank through its clock tree (bank-22f, then in detailed
routing), and the base top through placement on walker-31's routed views
(top-31, -44.85 ps at SS; top-28 -44.1 ps). The walker's five ECO
passes, both tops' trees, routes and ECOs, and every signoff run on the
rebuilt levels but bank-22's are still to run, so every signoff figure
below but bank-22's is from a database that no longer exists, and no top
that is handed off has been timed flat. bank-22's whole signoff run ends
**SIGNOFF PASS cls_bank** (28 passed) with bank-21's figures: setup
+13.8 ps at SS, hold +9.8 ps at FF, IR 0.83%; its layout check passes
28 of 28.

- Bank, base (bank-21): SIGNOFF PASS, 28 groups passed. Setup +13.8 ps at
  SS, hold +9.8 ps at FF, port skew 31.3 ps of 41.65, clock-pin slew
  50.6 ps of 60 at TT, IR 0.83% of 1.0%, DRC, LVS and routing clean;
  bench, coverage and mutants pass, and the record group passes against
  `runs/signoff.csv`. The project's layout check (28 of 28) and scan flush
  (23 chains of 266 to 267) pass; its clock report fails on its register
  spread item, as in every run. bank-19, the earlier signed-off base bank,
  was an earlier routed database with the ECO run again.
- Bank, final revision (bank-21f, the stash in the same outline and pins):
  SIGNOFF PASS. Setup +25.0 ps at SS on the stash's compare path (review
  finding R7), hold +7.6 ps at FF, port skew 34.8 ps, clock-pin slew
  55.7 ps, IR 0.59%, DRC, LVS and routing clean.
- Walker: not signed off. Its last signoff run is walker-29's (a third
  ECO pass on signoff's extraction of walker-28, `make walker-eco3`,
  routed again from a fresh global route; `runs/walker-29.rst`): SIGNOFF
  FAIL with 24 groups passed (DRC, LVS, IR 0.48%, bench, coverage and
  mutants among them); setup -8.8 ps at SS on 2 of 19,714 endpoints,
  both receipt clock gate enables from `rsp_data`; hold +5.1 ps at FF;
  4 slew pins at SS (worst `scan_out[16]`, 0.384 ns against 0.32); port
  skew 59.8 ps at SS on 34 of 1,386 port registers; one clock pin at
  62.0 ps at TT. walker-30 (`runs/walker-30.rst`) repairs these in two
  passes that keep every other wire: a fourth pass swaps four clock gates
  to LVT and two buffers to SLVT by odb's `swapMaster` (`make
  walker-eco4`, the cells listed in `flow/cls_walker/eco_vt.list`), and a
  fifth moves two registers' clock pins onto other nets of their own
  gates and adds a buffer halfway down `scan_out[16]` (`make
  walker-eco5`, `flow/cls_walker/eco_moves.list`). On signoff's
  extraction of walker-29, `scripts/what_if.sh` (the walker loaded as
  signoff's timing step does, the changes made in the session) reads
  setup +8.6 ps and port skew 40.7 ps at SS, hold +3.4 ps at FF and no
  clock pin over 58.8 ps at TT; the moved pins' new wires and the new
  buffer on `scan_out[16]` are not in those figures. Both passes are
  built: the fifth routed clean on its fourth attempt (799 nets routed
  again among the kept wires), and signoff's slack and electrical
  groups alone read setup +8.2 ps at SS, hold +1.0 ps at FF and no slew
  pin over its limit. walker-30 has no whole signoff run yet; port skew
  and clock-pin slew were not read on it. The layout check fails one item, 16 SLVT cells in
  the clock network: 14 of them swapped to LVT moved the mean clock arrival
  21 ps and put 114 port registers over the limit, since the tree was
  balanced with them. The walker's estimates read 1.19 times the
  platform's wire capacitance from placement on (`CLS_WIRE_CAP_SCALE`,
  `flow/cls_walker/layer_rc.tcl`).
- Tops (top-29, top-29f: both ECO passes again from top-28's and
  top-28f's routes, on walker-28's and the banks' final views, with the
  40 ps clock offset below; `runs/top-29.rst`). Both route clean. top-29's
  whole signoff run passes 28 groups and is open only on levels and
  record: setup +0.3 ps at SS, hold +1.0 ps at FF, port skew 28.7 ps,
  clock-pin slew 25.5 ps, IR 1.49%, DRC, LVS, bench, coverage and mutants
  pass. top-29f missed output setup by 2.3 ps at SS on 4 result outputs.
  top-30 and top-30f, both passes again on walker-29's views with 12 ps
  of setup margin in the second, read setup +3.9 and +2.2 ps at SS and
  hold +3.4 and +0.1 ps at FF in signoff's timing groups (`signoff run
  --only`, no DRC, LVS or bench), and every group run passes but levels:
  top-30f's output setup no longer misses. Neither top can pass its
  levels check while the walker fails, and both are built again on the
  walker's final views.
- Clock offset: the chip must deliver each `aclk` edge within 40 ps of its
  `clk` edge (`doc/integration.rst`, Clocks). Both top SDCs time the paths
  between the clocks with 40 ps more setup and hold uncertainty in each
  direction. On top-28 the worst such path reads +3.0 ps of hold at FF
  (`rst_n` into `u_axi`'s ready flags) and +24.2 ps of setup at SS; on
  top-28f +5.6 ps and +9.5 ps.
- Flat timing (`scripts/flat_timing.sh`) now applies the partitions' SRAM
  derates (1.10 late, 0.90 early), which it had left at the top's 1.05 and
  0.95, and in shift it times the 34,200 registers behind clock gates that
  OpenSTA had left without a clock (`runs/top-28.rst`).

Each row of the table below names the run that gave its figures, recorded
in [runs/runs.rst](runs/runs.rst). The runs named above ran on these
commits: bank-21 and bank-21f on 441496c (their signoff runs on dcd3214),
walker-27 on 441496c, walker-28's second ECO pass on 99d1f35 (its signoff
run on da835c4's configuration), walker-29's third pass on 8cf31df (its
signoff run on 557816a's configuration), walker-30's fourth pass on
ab382ff's configuration and its fifth pass on 1c189cd, top-28 and top-28f on dcd3214 (top-28's flat timing with
c4be642's scripts), top-29 and top-29f on da835c4, top-30 and top-30f on
a573d98's configuration with their timing read on this commit's. CI on a
fresh clone of ab382ff with an empty HOME passed 18 of 18 checks in
1,678 s.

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
| Signoff setup at SS | 0 or more | bank +13.8 ps (bank-21, SIGNOFF PASS); final bank +25.0 ps on the stash's compare path (bank-21f, SIGNOFF PASS); walker -8.8 ps on 2 receipt gate enables (walker-29; walker-28: -44.3 ps on 6); top +0.3 ps (top-29); final top -2.3 ps on 4 result outputs (top-29f) | bank-21, bank-21f, walker-29, top-29, top-29f | banks and top met on walker-28's views; walker and final top open |
| Signoff hold | 0 or more | bank +9.8 ps at FF (bank-21); final bank +7.6 ps at FF (bank-21f); walker +5.1 ps at FF (walker-29; walker-28: +1.2 ps); top +1.0 ps, final top +1.5 ps at FF, with the 40 ps clock offset (top-29, top-29f) | bank-21, bank-21f, walker-29, top-29, top-29f | met |
| Flat timing, whole block | 0 or more | top-28 with walker-27 routed (before its ECO) and bank-21, SRAMs at the partitions' derates: func SS setup -55.6 ps inside the walker, hold +1.7 ps; func FF setup +166.2 ps, hold -11.9 ps on the key inputs into the key slice (the input budget counted from the mean of every register of the block); shift SS hold -8.0 ps, shift FF -23.1 ps (`rst_n` into `u_axi`'s ready flags), with the registers behind clock gates timed; final revision (top-28f, bank-21f): func SS setup -55.6 ps, hold -9.6 ps (walker requests into the fan-out registers), func FF hold -13.2 ps, shift SS -9.6 ps, shift FF -13.8 ps (key inputs) | top-28 and top-28f flat (`runs/top-28.rst`); each miss stands in `signoff/pending` (`flat_timing` rows); no later top has been timed flat | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | late arrival at SS in flat timing: top's clk registers 798.4 ps on average (675.3 to 918.9), aclk registers 733.8 ps, banks 748.1 to 786.7 ps, walker 762.9 ps; port skew in each level's signoff 31.3 ps (bank-21), 28.7 ps (top-29), 25.9 ps (top-29f), walker 59.8 ps (walker-29) | top-28 flat, bank-21, top-29, top-29f, walker-29 | tops and banks met; walker open |
| IR drop | 1.0% in each partition, 2.0% at the top, 3% summed per rail | bank 0.83% (bank-21); final bank 0.59% (bank-21f); walker 0.48% (walker-28, walker-29); top 1.49% and final top 1.49% with each bank at its own run's power (top-29, top-29f); the sum across the levels (`scripts/ir_sum.sh`) was not run on these | bank-21, bank-21f, walker-28, top-29, top-29f | met at each level; sum not run |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank 50.6 ps and 31.3 ps (bank-21); final bank 55.7 ps and 34.8 ps (bank-21f); walker 62.0 ps on 1 pin and port skew 59.8 ps on 34 registers at SS (walker-29; walker-28: 81.4 ps on 89 pins, port skew 40.6 ps); top 25.5 ps and 28.7 ps (top-29); final top 39.6 ps and 25.9 ps (top-29f) | bank-21, bank-21f, walker-29, top-29, top-29f | banks and tops met; walker open |
| Routing, DRC, LVS | clean | banks of both revisions clean, DRC and LVS pass (bank-21, bank-21f); walker routed clean, DRC and LVS pass (walker-28, walker-29); tops routed clean, DRC and LVS pass (top-29, top-29f) | bank-21, bank-21f, walker-28, walker-29, top-29, top-29f | met |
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
| `make walker-eco2`, `make top-eco2` | the second ECO pass, on signoff's extraction of the first pass's database: setup repaired by sizing alone; the top routes only the changed nets again, the walker every net from a fresh global route (the walker's estimates read the corrected wire capacitance from placement on, `CLS_WIRE_CAP_SCALE`); the top's final views come from it |
| `make walker-eco3` | the walker's third ECO pass, on signoff's extraction of the second: clock nets over 62 ps of clock-pin slew at SS split (a clock gate copied as a buffer is), slew, setup by sizing alone and hold repaired, and every net routed again from a fresh global route |
| `make walker-eco4` | the walker's fourth ECO pass, on signoff's extraction of the third: the Vt swaps listed in `flow/cls_walker/eco_vt.list`, made by odb's `swapMaster`, moving no cell and changing no wire (`flow/scripts/eco_vt.tcl`) |
| `make walker-eco5` | the walker's fifth ECO pass, on signoff's extraction of the fourth: the moves listed in `flow/cls_walker/eco_moves.list`, clock nets over 68 ps of clock-pin slew at SS split and hold repaired, and only the changed nets routed again among the kept wires (`flow/scripts/eco_moves.tcl`); the walker's final views come from it |
| `make handoff` | GDS, LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and SDC of both modes of every level, from its final database (the ECO's where there is one), under `build/handoff/LEVEL/` with a MANIFEST (`HANDOFF_LEVELS`, `HANDOFF_DIR`); builds no level, and has been run on the banks only (last on bank-21 and, with `REVISION=final`, bank-21f, both signed off) |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
| `make bench-check-faults` | the top testbench's staging refusal, flow-rate bound and retirement time limit, each on a planted RTL fault |
| `make bank-pin-table` | the bank pin table that the walker's bank-facing pins follow, from the placed bank |
| `make scan-flush LEVEL=cls_bank ODB=...` | a scan flush of every chain of a level |
| `make check-layout LEVEL=...`, `make clock-report LEVEL=...` | the project's own layout and clock checks on a final database |
| `make images LEVEL=...` | the level's picture of blocks, placement density and global-route congestion from its placed database (`doc/cls_bank_layout.png`) |
| `make ... REVISION=final` | the final revision, with the banks' stash, into `build/final` (signoff configurations `signoff/*_final.toml`) |

The test command is `make ci` (called by `.ci/run`). Its flow part takes the bank through placement and its checks, and synthesizes the walker and the top, the top against the bank's placed views and the walker's synthesized ones; its function part runs the four signoff function runs with at most three testbench compiles at a time. A fresh clone of commit ab382ff with an empty HOME took 1,678 s on this machine, shared with the walker's ECO route, with 18 of 18 checks passing (the last landed CI took 1,502 s). `scripts/flat_timing.sh`
times the whole block flat from every level's final netlist and parasitics.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- Walker: not signed off (walker-29's signoff above). walker-30, whose
  passes are built, is to be signed off and recorded. Its port skew
  margin is thin: `scripts/what_if.sh` read 40.7 ps at SS against 41.65,
  on port 0's receipt registers for bank 0.
- `flow/scripts/eco_timing.tcl`, which every earlier ECO pass of every
  level ran, reads the SDC before signoff's extraction, so the SDC's
  reference register for the port budgets (`-reference_pin`, the register
  nearest the mean clock arrival) is picked on pin loads alone: a session
  so ordered read port 0's receipt gate enable for bank 0 at -10.1 ps
  where signoff's order reads +10.1 ps, so its repairs judged the input
  and output paths against a register picked that way. The two new passes read the extraction
  first; `eco_timing.tcl` is unchanged, since a change to it rebuilds
  every ECO pass of every level.
- `flow/scripts/eco_moves.tcl` repeats `eco_timing.tcl`'s routing block,
  and `eco_vt.tcl` and `eco_moves.tcl` share their session set-up; they
  are to share one file once `eco_timing.tcl` changes.
- Tops: top-30 and top-30f (on walker-29's views) passed every timing,
  electrical and clock group that was run; their databases were lost with
  the build folder. The tops are built again on the rebuilt walker's
  final views once its ECO passes have run; their signoff, flat timing, the sum
  of the levels' IR drop and the clock arrival table in the integration
  notes (still from top-28's flat timing) follow. Flat timing of top-28
  reads setup -55.6 ps at SS inside the walker and hold -11.9 ps (func)
  and -23.1 ps (shift) at FF at the top's inputs, where flat timing counts
  the input budget from the mean of every register of the block and the
  top's own run from the top's registers.
- ECO routes among kept wires stop on pins without an access point
  (DRT-1231) in dense patches of cells: top-27's first pass stopped twice,
  and rerouting the nets of the cells near each pin got it through on its
  third attempt. `ECO_REROUTE_NEAR` routes again, before the first attempt,
  the nets of the cells in a changed cell's row within a reach of it;
  walker-24's route then passed the point where walker-23's had stopped.
- Hand-off of the walker and the tops, and release 1.0, are open. The
  banks' hand-off views were written from bank-21 and bank-21f (`make
  handoff`, one Liberty session a corner); they are build results, not
  committed.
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
