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
