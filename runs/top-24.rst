top-24 and top-24f: late-to-late partition alignment
=====================================================

top-24 and top-24f test the top's clock alignment that compares late
arrival with late arrival (``top_late_mean`` in
``flow/cls_top/clock_pins.tcl``, used by the top's tree stage and its ECO).
top-23 and top-23f had aligned the partitions' late arrival with signoff's
mean, which lies midway between early and late, and so put the partitions
some 40 ps early (``runs/top-23.rst``).

How they were run
-----------------

Neither is a make build. Each is the top's own flow stages, run directly
with the Makefile's settings (``do-cts``, ``do-route``, ``do-finish
do-gds``, then the ECO stage's recipe with the top's ECO settings), in a
build folder of its own, from the placed database of top-23 (top-24) or
top-23f (top-24f), on commit 99218fb's scripts. Their partitions' views are
those top-23 used (bank-19's ECO views and walker-19's routed views) for
top-24, and for top-24f the views of bank-20f's ECO database
(``runs/bank-20f.rst``), written one corner a session, with walker-19's.
The walker was being rebuilt at the same time (``runs/walker-20.rst``), so
a make of the top would have rebuilt the walker under it; both tops are
built again by make once the walker's ECO passes. 4 threads each.

Stages
------

======================== ============ ============ ============ ============
Stage                    top-23       top-24       top-23f      top-24f
======================== ============ ============ ============ ============
Placed WNS (ps)          -44.2        (top-23's)   -126.8       (top-23f's)
Tree setup / hold (ps)   -37.0 / +6.0 -3.3 / +3.5  -43.3 / +6.0 -15.5 / +3.6
Hold cells at the tree   2,663        2,439        1,795        2,348
Global route overflow    0            0            0            0
Global route setup (ps)  +0.2         +0.5         +0.7         +0.7
Detailed route           9 rounds, 0  7 rounds, 0  0            8 rounds, 0
ECO cells added/changed               367                       592
ECO route                clean        6 rounds, 0  clean        17 rounds, 0
======================== ============ ============ ============ ============

At the tree stage the partitions' registers came at 787.9 to 973.3 ps
against the top's late mean of 865.7 ps (top-24) and at 775.0 to 943.7 ps
against 863.9 ps (top-24f); after the alignment buffers they stood at 859.0
to 880.3 ps against 863.7 ps and at 854.0 to 877.0 ps against 860.7 ps,
within 16.6 ps of the top's mean. On signoff's
extraction the top's ECO found them at 844.6 to 875.0 ps against 866.9 ps
(top-24) and at 834.4 to 868.6 ps against 857.9 ps (top-24f), and added
one buffer to bank 1 (top-24), and one each to bank 2 and the walker
(top-24f).

Signoff
-------

Signoff's groups other than the function groups, DRC and levels
(``--only``, so the verdict is PARTIAL by design), on each top's ECO
database:

=============================== ================= ================= ================= =================
Item                            top-23            top-24            top-23f           top-24f
=============================== ================= ================= ================= =================
Setup at SS (ps)                -22.4, 5 ends     -40.3, 2 ends     -13.5, 5 ends     -41.6, 7 ends
Setup at TT / FF (ps)                             +126.3 / +184.8                     +122.7 / +184.7
Hold at SS / TT / FF (ps)       +0.9 at FF        +18.1/+9.5/+1.7   -11.9 FF          +18.9/+2.5/-14.1
Port skew (limit 41.65 ps)      42.7 FF, 11 regs  35.8, passes      passes            24.1, passes
Clock-pin slew at TT (ps)                         26.2                                33.0
Slew pins over 0.32 ns at SS    3 (0.353 ns)      5 (0.464 ns)      12 (0.517 ns)     17 (0.388 ns)
LVS, routing                    pass              pass              pass              pass
IR (VDD, VSS)                   1.50%, 1.49%      1.50%, 1.49%      1.50%, 1.50%      1.50%, 1.50%
IR summed with the partitions   2.20%, 2.27%      2.20%, 2.27%      2.01%, 2.08%      2.01%, 2.08%
Placed cells, cell area         18,810            18,037, 2,633.5   19,010            18,065, 2,640.3
=============================== ================= ================= ================= =================

The worst setup paths are now elsewhere than in top-23:

* top-24: the input ``key_data[1]`` into ``u_key_slice.out_data[1]``
  (-40.3 ps). The register's clock pin reads 756.7 ps at SS against the
  input budget's reference register at 868.7 ps, so its hold check at the
  input needed two HB4 delay cells (273 ps), which the setup path then
  carries. The key slice into the walker's key inputs, top-23's worst,
  passes.
* top-24f: ``u_config.state[2]`` into ``u_config.op_err`` (-41.6 ps), a
  path inside the top; the hold miss at FF, ``u_config.cfg_valid[3]`` into
  ``u_config.select_kind[2]``'s scan input (-14.1 ps), is top-23f's again
  (-11.9 ps): the ECO's hold repair did not take it.
* The slew misses are all on ``scan_out`` ports. The ECO's slew repair
  found 270 (top-24) and 369 (top-24f) misses at 10% under the limit and,
  in top-24, inserted 275 buffers in 270 nets and resized 7 cells; the
  ``scan_out`` ports still read over the limit on signoff's extraction of
  the ECO's route. Whether the repair reached those nets is not traced.

Flat timing
-----------

``scripts/flat_timing.tcl`` on each top with its partitions' netlists and
parasitics (commit a965f27's script, which sets the func SDC's scan input
exception through the partitions' scan inputs; top-23's -105.4 ps setup at
SS came from scan inputs into the banks' SI pins, where the exception had
not held):

=============================== ================= ================= =================
Item                            top-23            top-24            top-24f
=============================== ================= ================= =================
func SS setup / hold (ps)       -105.4 / -36.8    -64.1 / +1.6      -64.1 / +15.7
func FF setup / hold (ps)       +115.2 / -39.8    +121.9 / -12.6    +122.0 / -14.1
shift SS hold (ps)              -25.0             -1.0              +11.4
shift FF hold (ps)              -30.2             -18.6             -14.9
Mean late arrival at SS (ps)    top 859.8, banks  top 866.5, banks  top 856.7, banks
                                764.9 to 782.4,   820.9 to 847.0,   820.2 to 839.3,
                                walker 751.5      walker 801.5      walker 817.6
=============================== ================= ================= =================

The means across the hierarchy now lie within 65 ps (top-24) and 39 ps
(top-24f) of each other, against 108 ps in top-23. The worst flat setup paths are inside walker-19 (its
descriptor SRAM address from ``pick_onehot`` and its register files' read
into ``hash_partial``, which walker-19's own run fails), and the worst flat
holds are the key inputs into the key slice at FF and a scan input into
``u_axi.axi_rresp[1]``'s scan input.

DRC
---

top-24's DRC group ran on its own (``signoff run signoff/cls_top.toml
--only drc -j 3``, 73 minutes): the deck sampled 236 of the die's 1,176
windows and found 23 ``V6.S.1-2-3`` markers (V6 cuts under 45 nm apart), in
the channels on both sides of the walker (x = 167 to 172 and 312 to 322 um,
y = 74 to 105 um); the other three items passed. top-17, the last top whose
DRC ran, had 5 such markers in the grid's via stacks beside the south
banks. The new markers are the router's: at 319.36, 77.95 to 78.06 um the
GDS holds two of the router's M6-to-M7 vias (``VIA_VIA67``) on one signal
track 40 nm apart, against the deck's 45 nm, and the grid has no V6 cut
in that place; the other marker sites were not each read.

top-24f's DRC group (``-j 6``, 42 minutes) found 16 such markers on the
same 236 windows, in the same channels (x = 167 to 169 and 312 to 323 um,
y = 55 to 105 um), the other three items passing.
