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

The block is not signed off. Every level is routed to GDS (bank-12,
walker-11, top-11) and has a whole signoff run, and each run fails on the
items listed in `signoff/pending` (the top's run was made in two parts on
one commit: lock, design, bench, coverage and mutants, then the rest). Flat
timing across the hierarchy has run on the routed netlists. The next work is
timing and clock closure at every level. Figures come from the runs in
[runs/runs.rst](runs/runs.rst) on the commit that carries this README.

![Routed top (top-11): the four banks at the corners, the walker in the middle column, the fan-out and return registers in the channels](doc/top_routed.png)

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +129.1 ps, TNS 0 | bank-10 | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -1.8 ps, TNS -2 ps | walker-11 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -6.2 ps, TNS -20 ps | top-8 | met |
| Bank utilization (placed, before the tree) | 50% | 49.9% in 189.22 x 97.47 um | bank-10 | met |
| Walker utilization | 53% | 52.3% in 133.00 x 177.93 um | walker-11 | met |
| Die outline | rectangular, near 2:1, channels at most 12 um | 537.46 x 211.14 um (2.55:1), 11.74 to 11.98 um channels | top-8 | aspect open |
| Global route after the tree | no overflow | bank 0 (bank-12), walker 680 (walker-11), top 1,113 (top-11) | | walker and top open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 272 to 273; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-12, walker-11, top-11 | met |
| Signoff setup at SS | 0 or more | bank +13.0 ps; walker -259.2 ps (737 endpoints); top -220.8 ps (49) | bank-12, walker-11, top-11 | walker and top open |
| Signoff hold | 0 or more | bank -25.4 ps at FF (42 endpoints); walker -51.3 ps at FF (94); top -70.6 ps at SS (280) | bank-12, walker-11, top-11 | open |
| Flat timing, whole block | 0 or more | func SS setup -269.0 ps, hold -65.3 ps; func FF setup +111.3 ps, hold -59.5 ps; shift hold -34.7 ps (SS) and -45.2 ps (FF) | top-11 on walker-11 and bank-12 | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 208 ps across the partitions and 256 ps with the top's registers at SS | top-11 | open |
| IR drop | 0.5% in each partition, 2.5% at the top | bank 0.76% (0.73% VDD in the recorded run); walker 2.62% VDD, and its VSS grid is cut in one register file channel; top not analysed (eight buffers on no supply net) | bank-12, walker-11, top-11 | open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank up to 210 ps and 50.8 ps; walker up to 195 ps and 70.0 ps; top slew met, port registers up to 109.4 ps | bank-12, walker-11, top-11 | open |
| Routing, DRC, LVS | clean | bank clean; walker DRC clean, LVS open on VSS (the cut grid); top router stopped with 278 violations | bank-12, walker-11, top-11 | walker and top open |
| Reserved M7 tracks on the routed top | every third track free | 2,799 reserved tracks, no signal or supply shape on them | top-11 (`scripts/check_layout.sh`) | met |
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
| `make top-abstracts` | LEF and one Liberty view a corner of each routed partition (`ABSTRACT_STAGE=place` or `cts` for earlier databases) |
| `make signoff` | every level to GDS, then signoff at each level and the project's own checks on the routed layouts (`scripts/signoff_all.sh`); not yet run end to end from a clean checkout |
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

- Walker (walker-11): setup misses by 259 ps at SS on 737 endpoints after
  routing (the slot clock gates' enables and the ports' threshold
  registers, -48 ps after the tree; the repair after global routing was
  skipped because its detailed placement found no site, DPL-0036), hold by
  51 ps at FF on 94 endpoints (worst a scan link), and 347 pins exceed the
  slew limit. Its VSS grid is cut in the register file channel at
  x = 102 um (1,112 pins, and one open net in LVS), and VDD drops 2.62% at
  the register files. Seven clock buffers are SLVT (the layout check's one
  miss).
- Top (top-11): the detailed router was stopped after six rounds with 278
  violations (151 shorts): 134 at the four banks' pin edges, half of them
  at the mirrored south banks, whose M4 and M6 pins cannot all stand on the
  top's tracks, and most of the rest over the walker near the middle
  channel. Setup misses by 221 ps (scan
  inputs into the walker) and hold by 71 ps at SS on 280 endpoints (the
  walker's request outputs into the fan-out registers). Eight channel
  crossing buffers were left on no supply net, so the drop analysis could
  not run; the crossing script now joins them. The `rst_n` input reaches
  the AXI slave's `open` term combinationally, and flat timing misses by
  269 ps on the clk to aclk transfer into `axi_rvalid`.
- Bank (bank-12): hold at the fast corner misses by up to 25 ps on 42
  request-input endpoints, the clock-pin slew at the typical corner reaches
  210 ps on the queue entries' leaf nets, and 40 port registers lie up to
  51 ps from the mean clock arrival. The routed bank predates the current
  stage keys, so `make bank-final` builds it again.
- Every tree spreads its register clock arrivals over 125 to 220 ps: the
  tree builder puts the clock gates on a tree of their own and balances them
  only coarsely against the free registers, and the top's fan-out registers
  stand along 100 um of channel.
- The die is 2.55:1, not near 2:1.
- The locked top limits give no func budget for `rst_n`, `aresetn` and the
  partitions' scan ports; the early and the whole runs list them in
  `signoff/pending`.
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and can
  miss a lower rule.
- The RTL is not frozen: the top's `open` term and the walker's slot gate
  enables are the changes that these runs call for. The final revision (the
  stash) is not built.
