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
been routed to GDS and has had a whole signoff run (bank-12, walker-11,
top-11, and since the freeze bank-14 and top-13), and each run fails on the
items listed in `signoff/pending`. Since the freeze, bank-14 is routed and
signed off, top-13 is routed and signed off in parts (its DRC and LVS not
run), and walker-14, the first walker on the frozen RTL, was still in
detailed routing when this README was written, so walker-11 remains the
walker's last whole run. Flat timing across the hierarchy has run on the
routed netlists of top-11. The next work is timing, clock and power-grid
closure at every level. Figures come from the runs in
[runs/runs.rst](runs/runs.rst) on the commit that carries this README.

### RTL freeze

The RTL is frozen at commit e0271ba (walker RTL 5; the bank and top RTL are
unchanged). Its two changes came from walker-11's signoff: the receipt
registers are kept for each port's slots, and the stop-threshold lookup moved
to the hash stage (`runs/walker-12.rst`). The top's `rst_n` term into the AXI
slave's ready flags was also named as a candidate, but it meets with
+47.7 ps in top-11's signoff, so it was left as it is. From the freeze on, an
RTL change needs a reason from a report, a review finding or a failing test.
The outlines at the freeze are bank 189.22 x 97.47 um, walker
133.00 x 174.69 um and die 537.46 x 211.14 um.

![Routed top (top-11): the four banks at the corners, the walker in the middle column, the fan-out and return registers in the channels](doc/top_routed.png)

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, stated workload | 600 Mkeys/s or more | 688 Mkeys/s | testbench `workload` (signoff bench, cls_top) | met |
| Single flow, four flows | line rate | 1,165.8 and 807.4 Mkeys/s | testbench `flows` | met |
| Bank placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +129.1 ps, TNS 0 | bank-10 | met |
| Walker placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | +3.6 ps, TNS 0 | walker-14 | met |
| Top placed setup slack at SS | within 5% of 0.833 ns (-42 ps) | -6.2 ps, TNS -20 ps | top-8 | met |
| Bank utilization (placed, before the tree) | 50% | 49.9% in 189.22 x 97.47 um | bank-10 | met |
| Walker utilization | 53% | 52.7% in 133.00 x 174.69 um | walker-14 | met |
| Die outline | rectangular, near 2:1, channels at most 12 um | 537.46 x 211.14 um (2.55:1), 11.74 to 11.98 um channels | top-8 | aspect open |
| Global route after the tree | no overflow | bank 0 (bank-14), walker 971 (walker-14), top 1,054 (top-13) | | walker and top open |
| Placed cells, whole block | about 118,000 | about 149,900 | bank-10, walker-5, top-6 | over, estimate corrected in the specification |
| Scan chains | at most 300 flops, within each level | flushed on the routed layouts: bank 23 chains of 266 to 267; walker 31 of 272 to 273; top 136 through the hierarchy, its own 13 of 96 to 254 | bank-14, walker-11, top-11 | met |
| Signoff setup at SS | 0 or more | bank -21.0 ps (7 endpoints); walker -259.2 ps (737); top -233.3 ps (353, TNS -17.0 ns) | bank-14, walker-11, top-13 | open |
| Signoff hold | 0 or more | bank -11.7 ps at FF (20 endpoints); walker -51.3 ps at FF (94); top -66.8 ps at SS (31) | bank-14, walker-11, top-13 | open |
| Flat timing, whole block | 0 or more | func SS setup -269.0 ps, hold -65.3 ps; func FF setup +111.3 ps, hold -59.5 ps; shift hold -34.7 ps (SS) and -45.2 ps (FF) | top-11 on walker-11 and bank-12 | open |
| Clock skew across the hierarchy | reported; port registers within 41.65 ps of the mean | 208 ps across the partitions and 256 ps with the top's registers at SS | top-11 | open |
| IR drop | 0.5% in each partition, 2.5% at the top | bank 0.74% VDD, 0.78% VSS; walker 2.62% VDD, and its VSS grid was cut in one register file channel (M5 pitch now 3.6 um, every channel reached); top 7.03% VDD, 13.45% VSS | bank-14, walker-11, top-13 | open |
| Clocks | clock-pin slew at TT at most 60 ps, port registers within 41.65 ps of the mean | bank up to 238 ps and 79.9 ps; walker up to 195 ps and 70.0 ps; top 160 ps on one pin, port registers up to 75.3 ps | bank-14, walker-11, top-13 | open |
| Routing, DRC, LVS | clean | bank clean; walker DRC clean, LVS open on VSS (the cut grid); top router stopped with 283 violations (DRC and LVS of top-11: 278 router violations, 4 shorts) | bank-14, walker-11, top-13 | walker and top open |
| Reserved M7 tracks on the routed top | every third track free | 2,799 reserved tracks, none of 4,296 M7 shapes on them | top-13 (`scripts/check_layout.sh`, 34 of 34) | met |
| Mutants (26 of 30, 14 of 20 control) | every level | top 27 of 30 and 19 of 20, walker 30 of 30 and 19 of 20, bank 29 of 30 and 20 of 20; every survivor has a test or an equivalence argument ([doc/verification.rst](doc/verification.rst)) | signoff mutants at each level, function part on the frozen RTL | met |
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

- Walker (walker-14, RTL 5 at 133.00 x 174.69 um): placed at 52.7% and
  +3.6 ps, the tree at -0.1 ps setup and +6.0 ps hold, but the global route's
  parasitics read -265.1 ps on the new lookup from the read register's
  subtable number through the 64-entry best-rule-ID table to the hash
  register, whose wires cross the walker to the configuration registers. No
  repair runs after the global route (DPL-0036 in walker-11). Detailed
  routing converged slowly (165 violations after 24 rounds) and had not
  ended when this README was written, so its signoff is not run; walker-11's
  misses stand in `signoff/pending`.
- Top (top-13): the detailed router stopped after six rounds with 283
  violations at the banks' pin edges, where the mirrored south banks' M4 and
  M6 pins cannot all stand on the top's tracks. Setup misses by 233 ps on
  the partitions' scan inputs, which the func mode times, hold by 67 ps at SS
  (31 endpoints), and the partitions' scan outputs miss output hold by up to
  34 ps. The top grid drops 7.0% on VDD and 13.4% on VSS against 2.5%, read
  for the first time now that the channel buffers are powered. DRC and LVS
  were not run on top-13, whose GDS was merged while walker-14 routed.
- Bank (bank-14): setup misses by 21 ps on 7 clock gate enables from the
  reset register, hold by 12 ps at FF on 20 request inputs, the clock-pin
  slew at TT reaches 238 ps on the queue entries' leaf nets, 80 port
  registers lie up to 80 ps from the mean arrival, and the grid drops 0.78%
  against the 0.5% share.
- Every tree spreads its register clock arrivals over 125 to 220 ps: the
  tree builder puts the clock gates on a tree of their own and balances them
  only coarsely against the free registers, and the top's fan-out registers
  stand along 100 um of channel.
- Flat timing, the scan flush and the clock report on the frozen RTL wait
  for walker-14's routed netlist; their figures are those of top-11 on
  walker-11 and bank-12.
- The die is 2.55:1, not near 2:1.
- The locked top limits give no func budget for `rst_n`, `aresetn` and the
  partitions' scan ports; the early and the whole runs list them in
  `signoff/pending`.
- At a release, signoff counts only a level's own testbench, and for the
  bank that is the top testbench, which catches 25 of the 30 bank mutants
  drawn (83.3% against 85%) on signoff's mutated build; the bank testbench
  catches the rest (doc/verification.rst).
- The early stop relies on software listing each leaf's subtables by
  ascending best rule ID; an unsorted list is defined by the same rule and can
  miss a lower rule.
- `make signoff` has not been run end to end from a clean checkout. The
  final revision (the stash) is not built.
