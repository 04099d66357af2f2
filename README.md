# Lobatse-CLS

Lobatse-CLS is one of the two packet classifiers of a 400G SmartNIC. It takes
a 128-bit key and a 24-bit tag from the parser, walks an equal-size cutting
tree to a leaf, probes up to four masked hash subtables that the leaf lists,
and returns the tag, a hit bit and a 16-bit rule ID in arrival order. It is
built in ASAP7 at 1.20 GHz as a hierarchy: a walker partition, a bank
partition placed four times, and a top with the AXI4-Lite port that writes
rules and nodes. The banks hold 4,096 rules and 1,024 nodes in 40 SRAM macros
in all.

![Placed top: banks at the corners, walker in the centre column ](doc/top_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The block is not signed off. This revision has its full RTL, testbench,
constraints and a flow that places every level; routing, the clock trees and
the whole `signoff run` are the next work. Figures come from the runs in
[runs/runs.rst](runs/runs.rst) on the commit that carries this README.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +129.1 ps, TNS 0 | bank-10 | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -3.7 ps, TNS -8 ps (global route of walker-5 still overflows) | walker-5 | met at placement |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -126.4 ps, TNS -1.9 ns in 537.46 x 211.14 um, global-route overflow 16,744 | top-6 | open |
| Bank utilization (placed, before the tree) | 50% | 49.9% in 189.22 x 97.47 um | bank-10 | met |
| Walker utilization | 53% | 52.6% in 133.00 x 183.33 um | walker-5 | met |
| Die outline | rectangular, near 2:1, channels at most 12 um | 537.46 x 211.14 um (2.55:1), 11.88 um channels | top-6 | aspect open |
| Placed cells, whole block | about 118,000 | about 149,900 (walker 52,984, banks 4 x 20,773, top 13,813 placed) | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | bank 23 chains of 266 to 267 | bank-10 | met at the bank |
| Mutants (26 of 30, 14 of 20 control) | every level | top 86.7% and 90%, walker 96.7% and 95%, bank 83.3% and 100% | signoff mutants at each level | bank open |
| Routing, clock trees, IR drop, DRC, LVS, signoff | SIGNOFF PASS at every level | not run | | open |


## Building

`make` rebuilds every result from the committed files into `build/`.

| target | what it does |
|---|---|
| `make ci` | the test command: the checks that `.ci/run` runs on every landing |
| `make bank-place`, `make walker-place`, `make top-place` | each level through placement |
| `make bench` | the top testbench in Verilator, every run |

The test command is `make ci` (called by `.ci/run`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command of this machine, configured in `signoff/`;
  only its SIGNOFF PASS counts as signed off,
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), and the ASAP7
  kit that it carries,
- Verilator and Icarus Verilog, and Python 3.11.

## Open items

- The top misses its placed timing by 126 ps and overflows in the channels
  (top-6); the walker's global route overflows (walker-5, 197,072 at 84% of M2 to M6
  tracks, also in a 20% wider trial outline), so its slot selects and
  response fan-in need less wiring. Routing, the clock
  trees, GDS and the whole `signoff run` have not been run at any level.
- The bank's own mutant draw catches 25 of 30 (bar 26); the item stands in
  `signoff/pending` with its survivors.
- The locked top limits give no func budget for `rst_n`, `aresetn` and the
  partitions' scan ports; the early run lists them in `signoff/pending`.
- Three testbench checks of the `stop_merge` and `ecc_queues` runs have not
  yet been seen to fail on a bad input: the staging refusal, the 2-to-4-flow
  rate bound and the retirement time limit.
- Not yet written: a reset from a random start state in the testbench, the
  four-state Icarus run, and the round-trip assertion at the walker's issue
  and receipt registers.
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and can
  miss a lower rule.
