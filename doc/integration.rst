=============================
Lobatse-CLS integration notes
=============================

The block
=========

Lobatse-CLS is the packet classifier for one direction of the SmartNIC. Keys (a 128-bit key and a 24-bit tag)
arrive from the parser on a valid/ready stream at the west edge, and results (tag, hit and 16-bit rule ID) leave in
arrival order on a valid/ready stream at the east edge. Software writes the tree, the subtable descriptors and the
rule rows through a 32-bit AXI4-Lite port on the south edge. The block is a hard macro in ASAP7 of 489.51 x 239.22 um
(2.05:1, 117,100 um2), the near-2:1 die derived in ``flow/FLOORPLAN.rst``. It holds a walker partition in the centre
column and one bank partition placed four times at the corners, mirrored so that the pins of all four face the walker.
The top logic stands in the three channels between them (11.92 to 11.95 um wide), at the two mouths of the
middle channel (key slice west, result slice east) and in the regions above and below the walker. The AXI4-Lite
slave, the configuration master and the error counters lie under the walker.

The partitions stand as follows in top-18's floorplan, with coordinates from the lower-left corner of the die:

============ ============== =========== ================== ================
Instance     Module         Orientation Lower left (um)    Size (um)
============ ============== =========== ================== ================
``u_bank0``  ``cls_bank``   R0          1.080, 124.608     165.24 x 111.51
``u_bank1``  ``cls_bank``   MY          323.190, 124.608   165.24 x 111.51
``u_bank2``  ``cls_bank``   MX          1.080, 1.170       165.24 x 111.51
``u_bank3``  ``cls_bank``   R180        323.190, 1.170     165.24 x 111.51
``u_walker`` ``cls_walker`` R0          178.272, 31.296    133.00 x 174.69
============ ============== =========== ================== ================

The ports, registers and driver sequences are specified in ``doc/interface.rst``, and the function and its limits in
``doc/spec.rst``. These notes cover what the chip must provide around the block and what it may place over it.

Pins
====

Each signal pin lies on the die edge, inside the span that ``flow/cls_top/pins.tcl`` gives its group. The pin placer
picks the positions inside that span in each build, so the exact positions are those of the build that is handed
off. The placed column below is read from the pin placer's output of top-18, the first top of the current die. No
top of this die has been routed yet.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 12 18 12 6

   * - Group
     - Ports
     - Edge
     - Layers
     - Allowed span (um)
     - Placed in top-18 (um)
     - Pins
   * - Keys
     - ``key_valid``, ``key_ready``, ``key_data[127:0]``, ``key_tag[23:0]``
     - west
     - M4 (124), M6 (30)
     - y 112.68 to 124.61, the middle channel
     - y 112.72 to 124.52
     - 154
   * - Results
     - ``res_valid``, ``res_ready``, ``res_tag[23:0]``, ``res_hit``, ``res_rule[15:0]``
     - east
     - M4
     - y 112.68 to 124.61, the middle channel
     - y 112.72 to 116.75
     - 43
   * - AXI4-Lite
     - ``axi_*``
     - south
     - M5
     - x 166.32 to 323.19, between the south banks
     - x 176.27 to 323.15
     - 114
   * - Scan
     - ``scan_en``, ``scan_in[135:0]``, ``scan_out[135:0]``
     - south
     - M5
     - x 166.32 to 323.19
     - x 166.38 to 319.88
     - 273
   * - Clocks and resets
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south
     - M5
     - x 166.32 to 323.19
     - x 176.17 to 308.56
     - 4

That is 588 signal pins. In top-18 ``clk`` and ``scan_en`` stand at x = 176.1 to 176.2 um, below the west end of the
walker, and ``aclk``, ``aresetn`` and ``rst_n`` at x = 302.9 to 308.6 um, below its east end. The supply pins are the
block's M9 straps (see Power). The project's layout check on top-18's placed database finds all 588 pins on their
sides and layers.

Clocks
======

``clk`` runs at 1.20 GHz (0.833 ns) and clocks everything except the AXI4-Lite slave and its STATUS register, which
run on ``aclk`` at 600 MHz (1.666 ns). ``aclk`` is divided from ``clk`` outside the block, and the block expects each
rising edge of ``aclk`` to reach its pin together with a rising edge of ``clk``. Which of the two ``clk`` edges it
pairs with is free, because the transfers between the domains use a request and acknowledge pair. The chip must
deliver each rising edge of ``aclk`` to its pin within 40 ps before or after the rising edge of ``clk`` that it pairs
with, at every corner. Both clocks are timed together as one synchronous pair with 25 ps of setup and 10 ps of hold
uncertainty, and the paths between them, in both directions, with 40 ps more of each (65 ps and 50 ps), so the
block's sign-off covers any offset up to that bound. The AXI4-Lite ports and
``aresetn`` are timed on ``aclk`` itself, so the chip drives them from ``aclk`` or a clock in its phase. In shift mode
both clocks run at 10 ns with their edges together.

Each port budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. The
chip's registers that talk to the block must therefore be clocked at about that arrival. The table gives the insertion
delay from the clock pins to the registers of each level (late rising edge, in ps: mean, and the earliest and latest
register).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - SS (0.63 V, 100 C)
     - FF
   * - ``clk``, the top's own
     - 798.4 (675.3 to 918.9)
     - 465.5 (393.7 to 528.4)
   * - ``aclk``, the top's own (the AXI4-Lite slave and STATUS)
     - 733.8 (729.2 to 735.9)
     - 433.3 (429.2 to 435.5)
   * - ``clk``, walker
     - 762.9 (687.2 to 817.8)
     - 446.9 (398.8 to 483.7)
   * - ``clk``, banks 0 to 3
     - 748.1 to 786.7 (688.2 to 822.0)
     - 436.5 to 471.5 (397.9 to 497.1)

The figures come from the flat timing of top-28 (``scripts/flat_timing.sh``, functional mode) on its routed netlist
and extracted parasitics, with walker-27's routed views before its ECO and bank-21's. In the final revision (top-28f,
with bank-21f's views) the means are 774.4 ps (``clk``, top), 717.9 ps (``aclk``), 756.2 ps (walker) and 734.7 to
751.2 ps (banks) at SS, and 453.8, 424.8, 444.2 and 430.0 to 435.9 ps at FF. top-28 was built on the walker's
clock-tree views; the top that is handed off is built again on the walker's final views, and these figures are taken
again from it. The specification asks for each port register within 41.65 ps of the mean at each corner, which
top-28's own signoff run meets (28.2 ps).

Resets
======

Both resets are synchronous and active low, with no synchronizer inside the block. Each input is timed as a
synchronous input of its clock (see Port budgets), so the chip drives it from a reset synchronizer on that clock,
and the clock must run while the reset is asserted.

============ ========== ================== ==================================================================
Reset        Clock      Minimum assertion  Effect
============ ========== ================== ==================================================================
``rst_n``    ``clk``    16 ``clk`` cycles  clears the keys in flight and the results not yet taken, empties
                                           the root and keeps the tables
``aresetn``  ``aclk``   4 ``aclk`` cycles  returns the AXI4-Lite slave to idle
============ ========== ================== ==================================================================

The specification requires no order between the two. Either may be asserted alone, and when both are asserted each has
the effect it has alone, whatever their overlap. After power-up both must be asserted for at least these lengths. The
ports are closed while any logic behind them is in reset. The edge at which each port closes and opens again is given
in ``doc/interface.rst`` (Resets at the ports). For example, the first key is accepted at the third ``clk`` edge after
``rst_n`` is sampled high. After a core reset, software writes the root again, and after power-up it initialises all
tables before the first root write (``doc/interface.rst``, Driver sequences).

Port budgets
============

The chip's share of each boundary path, as the top constraints (``flow/cls_top/cls_top.func.sdc`` and
``cls_top.shift.sdc``) and the locked top limits give it, is below. Delays are in ps, maximum over minimum.

========================================================== ========== ===== =========== ============
Ports                                                      Clock      Mode  Input delay Output delay
========================================================== ========== ===== =========== ============
``key_valid``, ``key_data``, ``key_tag``, ``res_ready``    ``clk``    func  290 / 0
``key_ready`` and the ``res_*`` outputs                    ``clk``    func              330 / 0
``rst_n``, ``scan_in``                                     ``clk``    func  290 / 0
``scan_out``                                               ``clk``    func              330 / 0
``axi_*`` inputs, ``aresetn``                              ``aclk``   func  830 / 0
``axi_*`` outputs                                          ``aclk``   func              830 / 0
``axi_*``, ``aresetn``                                     ``aclk``   shift 2,500 / 0   2,500 / 0
every other port but ``scan_en``                           ``clk``    shift 2,500 / 0   2,500 / 0
========================================================== ========== ===== =========== ============

``scan_en`` is held at 0 in func and at 1 in shift, and is not timed in either mode. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output is loaded with 10 fF. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV. Each key and result port meets a register of the slice at its mouth of the middle channel. In
the written SDC each delay refers to one register clock pin at the mean arrival (``-reference_pin``). The scan inputs
carry no functional data while ``scan_en`` is low, so their setup into the partitions is not checked in func, and the
chip must hold them still there.

Power
=====

The block's supply pins are its M9 straps, 1.6 um wide and running the full height of the die. A VDD and a VSS strap
stand every 5.376 um, 2.688 um apart. In top-18's floorplan the VSS straps are at x = 1.552 + 5.376k um and the VDD
straps at x = 4.240 + 5.376k um (k = 0 to 90), 91 of each. The offset is chosen again in each floorplan from the
partitions' centres (``flow/cls_top/pdn.tcl``), so the handed-off layout has the final positions. Under M9 the block
has M8 straps, via stacks from each M9 strap onto the partitions' M6 supply pins, and M1, M2, M5 and M6 in the
channels and the regions beside the walker.

The chip must feed the block from a grid on the layer above M9 (the kit's Pad layer, horizontal), with a strap of each
rail at least every 21.6 um and each strap joined to every M9 strap of its rail that it crosses. The top meets its share of
the drop only with that feed. With straps every 43.2 um the VSS drop reads 2.08% against 2.0%, and with C4 bumps alone
about 150 um apart it reads 47.7% (``flow/FLOORPLAN.rst``, Feed points). The signoff configuration of the top takes
the crossings of those straps with the M9 straps as its sources (1,001 for VDD and 910 for VSS).

The static drop limit of 3% per rail is shared as 1.0% in each partition and 2.0% at the top, as the locked limits
give it. Each level's drop is analysed on its power in the stated workload at TT, which is 52.9 mW a bank (bank-19),
97.6 mW for the walker (walker-19) and 316 mW for the whole block (top-23).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 50

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - bank
     - 1.0%
     - 0.80%
     - 0.77%
     - bank-19, signoff (SIGNOFF PASS), fed at every stack column
   * - walker
     - 1.0%
     - 0.50%
     - 0.46%
     - walker-19, signoff, register-file grid, fed at every stack column
   * - top
     - 2.0%
     - 1.50%
     - 1.49%
     - top-23, signoff's IR group, with every partition's power
   * - top, old grid
     - 2.0%
     - 5.85%
     - 7.84%
     - top-17, signoff, with feed points 43 x 52 um apart
   * - sum per rail
     - 3%
     - 2.20%
     - 2.27%
     - top-23 with bank-19 and walker-19, ``scripts/ir_sum.sh`` (IR SUM PASS), worst at bank 1 (VDD) and bank 2 (VSS);
       the final revision (top-23f with bank-19f) sums to 2.01% and 2.08%

Routing over the block
======================

The partitions route on M1 to M6. The top routes signals on M2 to M7, and M8 and M9 over the whole die carry the
block's grid. M7 is vertical with a 64 nm pitch, and the top keeps one M7 track in three out of its routing
(``flow/cls_top/tracks.tcl``). The kept tracks stand at x = 0.144 + 0.192n um from the west edge of the die, 2,549 of
them across the current die, and each runs the full height of the die. They are for chip nets that pass over the
block, such as the host-to-MAC nets.

* A chip net may cross the block only on a kept M7 track, running north to south, at the minimum M7 width (32 nm) on
  the track's centre line. The top may route on both neighbouring tracks.
* M8 and M9 over the die belong to the block's grid, so a chip net on a kept track changes layer outside the die.
* Nothing else of the chip may be routed over the block on M1 to M9. Above M9 the chip places the supply grid that
  the block needs (see Power).
* The stacks from M9 land on M7 only on tracks of the top's first track pattern, beside the kept tracks
  (``flow/FLOORPLAN.rst``, Top power grid).
* Coupling between chip nets on the kept tracks and the top's M7 wires is not part of the block's sign-off.

The project's layout check found none of top-17's 1,544 signal and 7,794 supply M7 shapes on its 2,799 kept tracks.
On top-18's placed database it finds none of the grid's 95,510 M7 shapes on the 2,549 kept tracks, and the routed
signals of the new die are not checked yet because the top has not been routed.

Scan
====

Each level uses full scan, with chains of at most 300 flops kept inside the level and inside one clock. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flops have only a QN output, so a chain inverts at each
flop. The figures come from the stitching logs of each level's placement (FLW-0913 in the partitions, FLW-0954 and
FLW-0956 at the top).

============ ===================== ======= ========== ================================ ==========
Level        Block ports           Chains  Flops      Chain length                     Run
============ ===================== ======= ========== ================================ ==========
top          0 to 12               13      3,142      96 on ``aclk`` (chain 0), 253 to top-18
                                                      254 on ``clk``
walker       13 to 43              31      8,962      289 to 290                       walker-16
bank ``b``   44 + 23b to 66 + 23b  23 each 6,129 each 266 to 267                       bank-16
block        0 to 135              136     36,620     at most 290
============ ===================== ======= ========== ================================ ==========

In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` held at 1, so a full load takes 290 shift cycles
(2.9 us). ``aclk`` must run during shift, because the top's ``aclk`` flops form a separate chain. ``scan_en`` is
also the test enable of all clock gates, so all gated clocks run while it is high, and it is 0 in functional
operation. Neither mode times a change of ``scan_en``, and no capture mode is constrained, so the block gives no
figure for the cycle around a capture. In functional operation each ``scan_out`` follows the last flop of its chain
and toggles with the traffic.

The project's scan flush, a simulation of shift through each chain of a routed layout, passed on top-17 (all 136
chains, 96 to 290 flops, on walker-15 and bank-14) and on bank-16 (23 chains). walker-16 and top-18 have no routed
database, so no chain of the new die's walker or top has been flushed.

Hand-off set
============

``make handoff`` writes the hand-off set of every level from its final database (the ECO result where the level has
one) into ``build/handoff/LEVEL/``, or ``build/final/handoff/LEVEL/`` with ``REVISION=final``. It builds no level: a
missing or stale database, or a top GDS older than a partition's, stops it. ``HANDOFF_LEVELS`` limits it to some
levels.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the routed layout; the top's includes the partitions' layouts
   * - ``LEVEL.v``
     - the final netlist, written from the final database
   * - ``LEVEL.spef``
     - extraction of the final database with the kit's one set of extraction rules, which has no corners, so the same
       file serves SS and FF
   * - ``LEVEL.lef``
     - abstract with its occupied layers blocked
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - timing models at SS and FF
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, read on the final database and written out whole
   * - ``MANIFEST``
     - every file with its corner and the database it came from

Each Liberty view is written in an OpenROAD session of its own, because with several corners loaded the fast view
took the slow corner's clock-to-output, and from the mode's SDC without its driving cell, which would otherwise count
into each arc from the clock port. The target fails unless every FF clock-to-output table is faster than its SS
table. ``scan_en`` is left free, so that one view serves both modes. The top's views read the partitions' hand-off
views of the same corner. The SRAMs have a typical view only, which stands in at all corners, so timing through them
is an estimate in these views. The port budgets in the SDCs count from the register nearest the mean clock arrival
at SS. A view gives each input's setup and hold as one number, taken at the ideal input transition, while the first
cell behind several inputs is a hold buffer whose delay follows its input's slew (an HB4xp67 took 279 ps at 294 ps of
input slew against 86 ps at 15 ps, top-22). Each data input of a partition's view therefore carries a max_transition
of 80 ps, and a design that instantiates the partition must meet it for the view's numbers to hold. The set has been written for the signed-off bank (bank-19, commit 38b2d54, ``make handoff HANDOFF_LEVELS=cls_bank``):
its SS and FF Liberty carry the 80 ps input transition on 529 data inputs. The walker and the tops have no set yet,
since the walker has no closed database.

What the block leaves open
==========================

The block is signed off at the bank level of both revisions (bank-19 and bank-20f); the walker and the tops are not.
The figures below come from the runs named.

* The bank (bank-19) is signed off: its whole signoff run ends SIGNOFF PASS, with setup +3.5 ps at SS, hold +10.0 ps
  at FF, port skew 31.4 ps, clock-pin slew 50.7 ps at TT, IR drop 0.80% and 0.77%, and DRC, LVS, routing and the
  function checks passing (``runs/bank-19.rst``). Its pins stand at an even pitch over the 62 um of its inner edge
  nearest the middle channel.
* The final revision's bank (bank-20f), with the stash, is routed clean in the same outline and pins and signed off:
  its whole signoff run ends SIGNOFF PASS, with setup +23.5 ps at SS on the stash's compare path, hold +7.6 ps at FF,
  port skew 34.8 ps, clock-pin slew 55.5 ps and IR 0.59% on the worse rail (``runs/bank-20f.rst``).
* The walker (walker-20) routes clean and its LVS has no shorts, but before an ECO it reads -104.8 ps of setup at SS
  on 309 endpoints, -4.2 ps of hold at FF, 141 slew pins and 48 clock pins over 60 ps at TT; its ECO did not route in
  the session (``runs/walker-20.rst``).
* The tops (top-24 and top-24f, run stage by stage on walker-19's routed views and the banks' ECO views) route clean.
  Their partitions' clocks are aligned late to late with the top's registers: flat timing puts the levels' mean
  arrivals within 65 ps (top-24) and 39 ps (top-24f) of each other at SS. Their signoff groups read setup -40.3 ps and
  -41.6 ps at SS, hold +1.7 ps and -14.1 ps at FF, port skew and clock-pin slew passing, IR 1.50% (2.20% and 2.27%
  summed with the partitions, against 3%), LVS passing and 5 and 17 slew pins on ``scan_out`` ports; top-24's and top-24f's
  DRC read 23 and 16 V6 cut spacing markers in the channels beside the walker (at the one site read, the router's
  M6-to-M7 vias 40 nm apart) (``runs/top-24.rst``).
* The pin positions, strap positions and clock figures of the current die come from top-18's placement and tree
  stage. They stand until a routed top replaces them.
* There is no hand-off set of the walker or the tops; the final bank's is written by ``make REVISION=final handoff
  HANDOFF_LEVELS=cls_bank``.
* The early stop relies on software listing each leaf's subtables by ascending best rule ID
  (``doc/interface.rst``, Driver sequences).
