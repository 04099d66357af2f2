# Lobatse-CLS

Lobatse-CLS is one of the two packet classifiers of a 400G SmartNIC. It takes
a 128-bit key and a 24-bit tag from the parser, walks an equal-size cutting
tree to a leaf, probes up to four masked hash subtables that the leaf lists,
and returns the tag, a hit bit and a 16-bit rule ID in arrival order. It is
built in ASAP7 at 1.20 GHz as a hierarchy: a walker partition, a bank
partition placed four times, and a top with the AXI4-Lite port that writes
rules and nodes. The banks hold 4,096 rules and 1,024 nodes in 40 SRAM macros
in all.

![Routed bank partition (bank-12): the six row SRAMs and the node SRAM along the north edge, with the way logic in the channels between them and the queues in the strip along the south](doc/bank_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst), and the floorplan derivation in
[flow/FLOORPLAN.rst](flow/FLOORPLAN.rst).

## Status

The block is not signed off. Every level is placed on its designed floorplan
within the placed timing target. The bank partition is routed to GDS and has
a whole signoff run, which fails on hold, clock slew and port-register skew
(listed in `signoff/pending`). The walker and the top are past their clock
trees; their routing and signoff runs are the next work. Figures come from the runs in
[runs/runs.rst](runs/runs.rst) on the commit that carries this README.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +129.1 ps, TNS 0 | bank-10 | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -1.0 ps, TNS -2 ps | walker-9 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -6.2 ps, TNS -20 ps | top-8 | met |
| Bank utilization (placed, before the tree) | 50% | 49.9% in 189.22 x 97.47 um | bank-10 | met |
| Walker utilization | 53% | 52.3% in 133.00 x 177.93 um | walker-9 | met |
| Die outline | rectangular, near 2:1, channels at most 12 um | 537.46 x 211.14 um (2.55:1), 11.74 to 11.98 um channels | top-8 | aspect open |
| Global route | no overflow | bank 0 (bank-12), walker 2 (walker-9), top 2,571 (top-7) | | top open (R3) |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | bank 23 chains of 266 to 267 flushed on the routed bank; walker 31 chains of 272 to 273 flushed on the placed walker; top 13 own chains of 96 to 254 | bank-12, walker-9, top-6 | met |
| Bank signoff, setup | 0 or more | +13.0 ps at SS | bank-12 | met |
| Bank IR drop | 0.5% (the partition's share of 3%) | 0.76% at the top's feed points | bank-12 | open |
| Bank signoff, hold | 0 or more | -25.4 ps at FF, 42 of 13,226 endpoints (request inputs) | bank-12 | open |
| Bank clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | slew up to 210 ps on 1,078 pins, port registers up to 50.8 ps | bank-12 | open |
| Bank routing, DRC, LVS | clean | router and deck clean, LVS clean (traced metal) | bank-12 | met |
| Mutants (26 of 30, 14 of 20 control) | every level | top 86.7% and 90%, walker 96.7% and 95%, bank 27 of 30 and 100% | signoff mutants at each level | met |
| Coverage | 90% of lines and branches | top 98.9% and 97.7%, walker 100% and 100%, bank 100% and 98.6% | signoff coverage in CI at every level | met |
| Four-state reset run | no control output unknown after reset | none unknown over 148 cycles and 12 keys | `scripts/xcheck.sh` | met |

## Building

`make` rebuilds every result from the committed files into `build/`.

| target | what it does |
|---|---|
| `make ci` | the test command: the checks that `.ci/run` runs on every landing |
| `make bank-place`, `make walker-place`, `make top-place` | each level through placement |
| `make bank-final`, `make walker-final`, `make top-final` | each level through the clock tree, routing and GDS (the top reads the partitions' abstracts) |
| `make top-abstracts` | LEF and one Liberty view a corner of each routed partition |
| `make partition-feeds` | the partitions' signoff feed points from the top's grid |
| `make xcheck` | the four-state reset run and its planted fault |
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

- Bank: hold at the fast corner misses by up to 25 ps on 42 request-input
  endpoints, the clock-pin slew at the typical corner reaches 210 ps on the
  queue entries' leaf nets, and 40 port registers lie up to 51 ps from the
  mean clock arrival. The tree builder gives the clock gates a tree of their
  own and the register arrivals spread over 150 ps. A scripted ECO on the
  routed database was tried and withdrawn (its detailed route reported
  397,928 violations in its first pass).
- The walker and the top are not yet routed, so their signoff runs, the flat
  timing run and the hierarchy clock report are still to come. After the
  tree the walker is at -65 ps setup (the slot clock gates' enables), the
  top at -89 ps (the rst_n input into the aclk side). The walker's global
  route after its tree had not converged (1,928 clock nets with the tree's
  double-spacing rule).
- The top's global route overflows 2,571, in the channel segments facing the
  south banks (R3), and the die is 2.55:1, not near 2:1.
- The locked top limits give no func budget for `rst_n`, `aresetn` and the
  partitions' scan ports; the early run lists them in `signoff/pending`.
- Three testbench checks of the `stop_merge` and `ecc_queues` runs have not
  yet been seen to fail on a bad input: the staging refusal, the 2-to-4-flow
  rate bound and the retirement time limit.
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and can
  miss a lower rule.
- The final revision (the stash) is not built, and the RTL is not frozen.
