top-22: the first clean route of the near-2:1 die, and the top's ECO
====================================================================

top-22 runs the top from synthesis to GDS on bank-18's ECO views and
walker-19's routed views (the walker's ECO was still running), with the
abstracts and clock figures written from those databases one Liberty corner
a session, in a build folder of its own. It carries top-21's fix to the
tree's moves across the walker. 8 threads.

============================ ============== ==============
Stage                        top-20         top-22
============================ ============== ==============
Placed WNS / TNS (ps)        -61.7 / -748   -45.5 / -1,355
Tree setup / hold (ps)       -14.2 / -0.1   -16.0 / +2.6
Global route overflow        685            0
After its repair (ps)        -5.9           +0.2
Detailed route               24 rounds,     7 rounds,
                             2 h 29 min     12.6 min
Router violations left       241            0
Flow's final setup (ps)      -25.1          -26.8
============================ ============== ==============

ECO
---

The top's ECO stage (the partitions' script, run here by hand on this build
folder with the top's settings) timed the routed top on signoff's
parasitics, added one clock buffer for an early port register, repaired
57 slew nets (63 buffers, 18 cells resized), resized 16 cells for setup
(+8.0 ps on its own timing after) and added 190 delay cells for hold
(+4.0 ps), and routed the 559 changed nets clean in three rounds.

Signoff
-------

Signoff's groups other than the function groups, the levels check and DRC
ran on the ECO database (``--only placement,macros,grid,routing,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
goals``):

::

   FAIL  slack        setup/func/SS: -0.003057 ns, u_key_slice.out_data[51] to u_walker/key_data[51]; 1 of 8645 endpoints
                      output_setup/func/SS: -0.002682 ns, u_result_slice.out_data[31] to res_tag[14]; 4 of 211 endpoints
                      hold/func/FF: -0.000181 ns, key_tag[0] to u_key_slice.skid_data[128]; 1 of 8768 endpoints
   OPEN  electrical   slew/func/SS: 20 pins over; worst scan_out[60] 0.4278 ns (at most 0.32)
   PASS  clocks (port skew and clock-pin slew), routing, lvs, ir (VDD 1.40%, VSS 1.49% against 2.0%), placement,
         macros, grid, parasitics, corners, power, sdc, constrained, exceptions

The goals group failed only on the throughput figure, which the function
groups measure and this run left out; the die area (117,100 um2) and aspect
(2.05) pass. DRC was not run.

======================== ===================== =====================
Figure                   top-20                top-22
======================== ===================== =====================
Setup at SS              -25.1 ps (38)         -3.1 ps (1)
Hold at FF               -22.6 ps (44)         -0.2 ps (1)
Output setup / hold      met / -1.6 ps at FF   -2.7 ps (4) / met
Port registers over      39 of 374 (98.4 ps)   none
Clock-pin slew at TT     1 pin, 123.2 ps       none over 60 ps
Slew pins over at SS     91 (0.431 ns)         20 (0.428 ns)
======================== ===================== =====================

The pending rows for the top's port skew, clock-pin slew, routing, IR and
output hold now have nothing under them and are removed.

Flat timing
-----------

``scripts/flat_timing.sh`` on top-22 with the same partition databases
(bank-18 after its ECO, walker-19 routed, both netlists and parasitics):

==================== ============ ============
Mode and corner      Setup (ps)   Hold (ps)
==================== ============ ============
func SS              -108.1       -38.1
func FF              +122.0       -43.5
shift SS             +6,699.0     -10.5
shift FF             +7,097.7     -25.4
==================== ============ ============

At SS the top's own registers are clocked at 859.3 ps on average, the
banks' at 770.9 to 781.3 ps and the walker's at 752.5 ps. Grouped by clock
(the script now does so; top-23's figures), the top's 96 ``aclk``
registers barely move that mean, so the offset between the top and the
partitions is real in flat timing. Its cause is in the alignment's two
measures: the flat script and the partitions' clock figures take the late
arrival, while the top's tree (and now its ECO) aligns each partition's
late arrival, its pin's late arrival plus its figures' late insertion,
with ``mean_clock_arrival``, which signoff's helper takes midway between
early and late. With the 5% derates that midway mean lies about 5%
(some 40 ps at SS) under the late one, so the partitions are aligned about
that much early, and the rest of the offset comes from the partitions'
pins, which flat timing on the flow's own extraction reads up to about
40 ps earlier than the ECO's measure on signoff's extraction. An earlier
version of this record put the offset down to the ``aclk`` registers; that
was wrong, as top-23's flat run grouped by clock shows (``runs/top-23.rst``).

The partitions' inputs add to the misses. The worst
register path, -100.5 ps from the top's ``u_config.cfg_data[6]`` into
bank 1's ``u_config.stage_data[6]``, reaches the bank pin with 294 ps of
slew (a BUFx2 driving 32 fF), and the bank's hold cell at that input, an
HB4xp67, then takes 279 ps, against 86 ps in the bank's own signoff run
with the ideal input transition at which the bank's view was written.
The view gives the pin's setup as one number (10.9 ps rising), so the
top's signoff, through the views, read +13.8 ps on the same path. The
worst path, -108.1 ps from ``scan_in[44]`` into bank 0, goes through two
such cells. The partition views now carry a max_transition of 80 ps on
every data input (``flow/scripts/abstract_view.tcl``), which the top's
repair and signoff's electrical checks hold the top to.

A test of the top's ECO on top-22 with the views so limited (in a copy of
the build folder, ``ECO_PARTITION_ALIGN`` on) found 968 slew violations
and added about 1,100 buffers and 191 hold cells (2,500 nets routed again);
it was a trial of the scripts, not a release of top-22.

