top-23 and top-23f: the tops on bank-19's and bank-19f's views
===============================================================

top-23 is the base revision's top and top-23f the final revision's, each
built by ``make top-final`` from synthesis on the ECO views of its bank
(bank-19, bank-19f) and on walker-19's routed views, then repaired by its
own ECO stage (``make top-eco``). Both ran on 4 threads, side by side with
the banks' signoff runs.

What changed since top-22:

* the partitions' views limit each data input to 80 ps of transition, so
  the top's repair buffers the long nets into partition pins
  (``runs/top-22.rst``: a bank input hold cell took 279 ps at 294 ps of
  slew, against 86 ps in the bank's own run);
* the top's ECO aligns the partitions' clock pins again on signoff's
  extraction (``ECO_PARTITION_ALIGN``) and repairs slew 10% under the
  limit.

The walker's ECO did not finish (``runs/walker-19.rst``), so make was run
with the walker's ECO mark taken as done (``make -o
build/cls_walker_eco/eco.done``, and the final bank's too for top-23f,
whose ECO had finished on the commit before); the walker's views are
those of its routed database. A make of the whole flow reaches the same
tops only once the walker's ECO routes.

Stages
------

======================== ============ ============ ============
Stage                    top-22       top-23       top-23f
======================== ============ ============ ============
Placed WNS (ps)          -45.5        -44.2        -126.8
Tree setup / hold (ps)   -16.0 / +2.6 -37.0 / +6.0 -43.3 / +6.0
Hold cells at the tree                2,663        1,795
Global route overflow    0            0            0
Global route (ps)        +0.2         +0.2 / +6.0  +0.7 / +6.0
Detailed route           7 rounds, 0  9 rounds, 0  0
Cells after the route                 22,485       22,608
======================== ============ ============ ============

The tree stage's hold repair met nearly all its misses on scan inputs
between the fan-out registers (the worst before repair, -281.5 ps, on
``u_fanout1.g_port[0].data[91]`` SI). As in top-21, a bank clock pin and
one long-wire buffer moved across the walker to a net far off their own
arrival (u_bank1's clk 444.8 ps off in top-23, 359.7 ps in top-23f), and
the partition alignment then brought every partition to within 9.2 ps of
the top's mean (812.2 ps at SS in top-23).

ECO
---

``make top-eco`` on signoff's extraction of each routed top
(``ECO_PARTITION_ALIGN`` on, slew repaired to 10% under the limit):

=================================== =================== ===================
Item                                top-23              top-23f
=================================== =================== ===================
Top's clk mean (midway), SS         807.8 ps            804.8 ps
Partitions before alignment         789.6 to 805.8 ps   784.5 to 800.8 ps
Alignment buffers                   1 (bank 0)          2 (banks 1 and 2)
Slew misses repaired (at 72 ps)     300: 309 buffers    365: 406 buffers
Hold cells                          43                  36
Router stops on DRT-1231            1, then clean       1, then clean
=================================== =================== ===================

Most slew misses were on the nets into the partitions' data inputs, which
their views now hold to 80 ps.

Signoff
-------

Both tops were run through signoff's groups other than the function groups,
DRC and levels (``--only``, so the verdict is PARTIAL by design; DRC is most
of a top's run and waits until the rest passes).

=============================== ============================== ==============================
Item                            top-23                         top-23f
=============================== ============================== ==============================
Setup at SS                     -22.4 ps, 5 of 8,645 endpoints -13.5 ps, 5 endpoints
                                (key slice into the walker's   (the same paths)
                                ``key_data``)
Hold                            +0.9 ps                        -11.9 ps at FF on 3 scan inputs
                                                               (``u_config.cfg_valid[3]`` into
                                                               ``select_kind[2]`` SI)
Slew                            3 pins, 0.353 ns at            12 pins at SS, 0.517 ns at
                                ``scan_out[1]``                ``scan_out[83]``
Clocks                          11 of 374 port registers       pass
                                42.7 ps off at FF (limit
                                41.65), clock-pin slew 25.5 ps
IR drop                         1.40% VDD, 1.49% VSS (2.0%),   0.44% and 0.45%, counting no
                                without the walker's power;    partition's power; run again:
                                run again: 1.50% and 1.49%     1.50% and 1.50%
LVS, routing                    pass                           routing pass
=============================== ============================== ==============================

The tops' IR figures undercount. Signoff counts each partition at the
power of its own run's report; top-23's IR ran while the walker's run was
in progress and had emptied its folder, so its total power was 0.219 W,
the four banks' and the top's own; top-23f's found no partition report
at all (7.0 mW in all); why it did not find the final bank's and the
walker's reports was not traced.

top-23's IR group was run again once the walker's run had finished
(``--only ir``, 0.316 W in all): 1.50% VDD at the walker and 1.49% VSS at
bank 2, against 2.0%. ``scripts/ir_sum.sh`` on that run, bank-19's and
walker-19's gives **IR SUM PASS**: the worst sums are 2.20% of VDD at
bank 1 (1.40% at the top, 0.80% in the bank) and 2.27% of VSS at bank 2
(1.49% and 0.77%), against 3%.

top-23f's IR group, run again the same way, found every partition's power
this time (0.317 W): 1.50% VDD at the walker and 1.50% VSS at bank 2. Its
sum with bank-19f's and walker-19's runs is **IR SUM PASS** at 2.01% VDD
(walker) and 2.08% VSS (bank 2). ``scripts/ir_sum.sh`` now matches a
partition's report by its design's top module, since the final bank's run
is named ``cls_bank_final``; it had stopped with "no partition report for
cls_bank".

Trial of the late-arrival alignment
-----------------------------------

The tree stage with ``top_late_mean`` was tried on top-23's placed
database in a folder of its own (a trial, not a new top): the target rose
from 815.2 ps (midway) to 865.7 ps (late), the partitions came to 859.0 to
880.3 ps against the top's 863.7 ps after alignment, and the stage's
repair ended at setup -2.9 ps and hold +6.0 ps (2,439 hold cells), against
-37.0 ps and +6.0 ps in top-23's own tree stage.

Flat timing
-----------

``scripts/flat_timing.sh`` on top-23 with bank-19 (ECO) and walker-19
(routed), every netlist with its own parasitics, registers now grouped by
clock:

==================== ============ ============
Mode and corner      Setup (ps)   Hold (ps)
==================== ============ ============
func SS              -105.4       -36.8
func FF              +115.2       -39.8
shift SS             +6,735.0     -25.0
shift FF             +7,110.8     -30.2
==================== ============ ============

top-23f with bank-19f (ECO) and walker-19 (routed): func SS setup
-64.1 ps and hold -11.2 ps, func FF setup +122.0 ps and hold -34.7 ps,
shift SS hold +3.8 ps, shift FF hold -21.4 ps.

The worst setup paths are ``scan_in`` ports into the banks' queue
registers' scan inputs, timed in the functional mode (-105.4 ps from
``scan_in[73]`` into bank 1). The top-to-bank configuration paths of
top-22's flat run (-100.5 ps) are no longer among the worst, since the
top now drives the banks' inputs within 80 ps of slew. Late arrivals at
SS: the top's 3,052 clk registers 859.8 ps on average, its 96 aclk
registers 808.0 ps, the banks 764.9 to 782.4 ps, the walker 751.5 ps. The
partitions are aligned to signoff's mean of the top's registers, which is
taken midway between early and late arrival, while the partitions' own
figure is their late arrival: with the 5% derates the partitions end about
40 ps early. The tree stage and the top's ECO now align late arrival with
late arrival (``top_late_mean`` in ``flow/cls_top/clock_pins.tcl``). Tried
on top-23's routed database with signoff's extraction, it gives the top's
clk registers a late mean of 859.8 ps, as flat timing does, against 808.8 ps
midway, and the partitions' late arrival at 795.1 to 813.4 ps, so the next
top would add about 50 to 65 ps in front of each partition. Flat timing
puts the partitions' registers another 30 to 45 ps earlier than that
estimate (751.5 to 782.4 ps), which is not yet explained. No top has been
built with the change.
