# Lobatse-CLS

Lobatse-CLS is one of the two packet classifiers of a 400G SmartNIC. It takes
a 128-bit key and a 24-bit tag from the parser, walks an equal-size cutting
tree to a leaf, probes up to four masked hash subtables that the leaf lists,
and returns the tag, a hit bit and a 16-bit rule ID in arrival order. It is
built in ASAP7 at 1.20 GHz as a hierarchy: a walker partition, a bank
partition placed four times, and a top with the AXI4-Lite port that writes
rules and nodes. The banks hold 4,096 rules and 1,024 nodes in 40 SRAM macros
in all.

![Routed bank partition (bank-14): the six row SRAMs and the node SRAM along the north edge, with the way logic in the channels between them and the queues in the strip along the south](doc/bank_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst), and the floorplan derivation in
[flow/FLOORPLAN.rst](flow/FLOORPLAN.rst).

## Status

The block is not signed off. The RTL is frozen (below). Every level has
been routed to GDS and has had a whole signoff run: bank-14, walker-15 and
top-17, the top on the two partitions' routed views. Each run fails on the
items listed in `signoff/pending`. top-17 is the first top to route clean.
`make signoff` has been run from a clean checkout up to its last steps
(release-1, below).
The bank's timing ECO stage (`make bank-eco`) has not routed clean, so the
bank's figures are bank-14's. The next work is timing, clock and power-grid
closure at every level. Figures come from the runs in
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
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +129.1 ps, TNS 0 | bank-10 | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +27.8 ps, TNS 0 | walker-15 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -0.6 ps | top-17 | met |
| Bank utilization (placed, before the tree) | 50% | 49.9% in 189.22 x 97.47 um | bank-10 | met |
| Walker utilization | 53% | 52.9% in 133.00 x 174.69 um | walker-15 | met |
| Die outline | rectangular, near 2:1, channels at most 12 um | 537.46 x 211.14 um (2.55:1), 11.74 to 11.98 um channels | top-8 | aspect open |
| Global route after the tree | no overflow | bank 0 (bank-14), walker 461 (walker-15), top 181 (top-17) | | walker and top open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 289 to 290; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-14, walker-15, top-17 | met |
| Signoff setup at SS | 0 or more | bank -21.0 ps (7 endpoints); walker -59.3 ps (178, TNS -3.6 ns); top -53.7 ps (6, TNS -0.08 ns), outputs -33.2 ps (12 of 211) | bank-14, walker-15, top-17 | open |
| Signoff hold | 0 or more | bank -11.7 ps at FF (20 endpoints); walker -4.1 ps at FF (9); top -15.9 ps at SS (45), -3.2 ps at FF (3) | bank-14, walker-15, top-17 | open |
| Flat timing, whole block | 0 or more | func SS setup -119.6 ps, hold -57.6 ps; func FF setup +71.8 ps, hold -25.2 ps; shift hold -18.9 ps (SS) and -13.3 ps (FF) | top-17 on walker-15 and bank-14 | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 222 ps across the partitions and 273 ps with the top's registers at SS; registers within each level spread 113 ps (walker), 153 ps (bank) and 202 ps (top) | top-17 | open |
| IR drop | 0.5% in each partition, 2.5% at the top | bank 0.74% VDD, 0.78% VSS; walker 2.34% VDD, 2.51% VSS; top 5.85% VDD, 7.84% VSS | bank-14, walker-15, top-17 | open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank up to 238 ps and 79.9 ps; walker up to 113.5 ps and 45.8 ps; top 120.8 ps on two pins, port registers up to 92.6 ps (54 of 376 over) | bank-14, walker-15, top-17 | open |
| Routing, DRC, LVS | clean | bank clean; walker clean; top routed clean in 7 rounds, LVS clean, 5 V6 spacing markers of the grid's via stacks in the channels beside the south banks | bank-14, walker-15, top-17 | top DRC open |
| Reserved M7 tracks on the routed top | every third track free | 2,799 reserved tracks, none of 1,544 signal and 7,794 supply M7 shapes on them | top-17 (`scripts/check_layout.sh`, 37 of 37) | met |
| Mutants (26 of 30, 14 of 20 control) | every level | top 28 of 30 and 19 of 20 (top RTL 7), walker 29 of 30 and 19 of 20, bank 29 of 30 and 20 of 20 (28 of 30 by the top testbench alone, as at a release); every survivor has a test or an equivalence argument ([doc/verification.rst](doc/verification.rst)) | signoff mutants at each level, function part on the committed testbenches | met |
| Coverage | 90% of lines and branches | top 98.9% and 97.7%, walker 100% and 100%, bank 100% and 98.6% | signoff coverage in CI at every level | met |
| Four-state reset run | no control output unknown after reset | none unknown over 148 cycles and 12 keys | `scripts/xcheck.sh` | met |

## Building

`make` rebuilds every result from the committed files into `build/`.

| target | what it does |
|---|---|
| `make ci` | the test command: the checks that `.ci/run` runs on every landing |
| `make bank-place`, `make walker-place`, `make top-place` | each level through placement |
| `make bank-final`, `make walker-final`, `make top-final` | each level through the clock tree, routing and GDS (the top reads the partitions' abstracts) |
| `make top-abstracts` | LEF and one Liberty view a corner of each routed partition (`ABSTRACT_STAGE=place` or `cts` for earlier databases) |
| `make signoff` | every level to GDS, then signoff at each level and the project's own checks on the routed layouts (`scripts/signoff_step.sh`, `scripts/signoff_summary.sh`); the bank and walker parts run side by side, and the top part waits for both; run from a clean checkout as release-1 |
| `make bank-eco`, `make walker-eco` | a level's timing ECO on its routed database, with parasitics from signoff's own extraction of it (`flow/scripts/eco_timing.tcl`); the bank's has not routed clean (bank-15), the walker's has not run |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level under `build/handoff/` |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
| `make bench-check-faults` | the top testbench's staging refusal, flow-rate bound and retirement time limit, each on a planted RTL fault |
| `make bank-pin-table` | the bank pin table that the walker's bank-facing pins follow, from the placed bank |
| `make scan-flush LEVEL=cls_bank ODB=...` | a scan flush of every chain of a level |
| `make check-layout LEVEL=...`, `make clock-report LEVEL=...` | the project's own layout and clock checks on a final database |

The test command is `make ci` (called by `.ci/run`). `scripts/flat_timing.sh`
times the whole block flat from every level's final netlist and parasitics.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- Bank (bank-14): setup misses by 21 ps on 7 clock gate enables from the
  reset register, hold by 12 ps at FF on 20 request inputs. The timing ECO
  (bank-15) closes both in its own session, but its route ends with 618
  violations, in the incremental route and again when the whole bank is
  routed once more, mostly M1 and M2 spacing on nets that bank-14 routed
  clean; the new cells' legalisation is the likely cause and has not been
  checked (`runs/bank-15.rst`). The clock-pin slew at TT reaches 238 ps, 80
  port registers lie up to 80 ps from the mean arrival, and the grid drops
  0.78% against the 0.5% share.
- Walker (walker-15, RTL 6): setup misses by 59 ps on 178 endpoints, worst
  into port 1's descriptor SRAM address behind the hold cells of the SRAM's
  address hold; hold by 4 ps on 9 key inputs; 127 pins over the slew limit,
  worst on the configuration words' scan enable. The grid drops 2.34% and
  2.51% against the 0.5% share. Its timing ECO (`make walker-eco`, with a
  slew repair) is written and has not run.
- Top (top-17, RTL 7): setup misses by 54 ps on 6 endpoints, from the
  result slice's ready register into the walker, and by 33 ps on 12 result
  outputs. The result slice's registers are clocked up to 93 ps after the
  mean; the step that balances port registers after the tree only delays
  early ones, and moving late ones up the tree made the spread worse on the
  tree's placement estimate, which reads at most 41 ps where signoff reads
  93 (`runs/top-16.rst`). Hold misses by 16 ps at SS on 45 walker request
  outputs into the fan-out registers. The grid drops 5.85% and 7.84%
  against 2.5%.
- Flat timing misses by 120 ps at SS on the result outputs, since the
  top's registers are clocked about 90 ps after the partitions' (mean 717
  against 601 to 658 ps).
- Every tree spreads its register clock arrivals over 113 to 202 ps: the
  tree builder puts the clock gates on a tree of their own and balances them
  only coarsely against the free registers.
- The die is 2.55:1, not near 2:1.
- The locked top limits give no func budget for `rst_n`, `aresetn` and the
  partitions' scan ports; the early and the whole runs list them in
  `signoff/pending`.
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and can
  miss a lower rule.
- In the top's drop analysis each partition's current enters its M6 pins at
  the middle of the instance (read from the segment currents of top-13's
  run), so the top's figure includes a sideways run along the partition's
  own M6 pins that the partition's own analysis also counts.
- The final revision (the stash) is not built.
