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
banks' at 770.9 to 781.3 ps and the walker's at 752.5 ps, so the top's
registers still come about 80 ps after the partitions' in flat timing,
although the top's tree aligned each partition to the top's mean on the
partitions' clock figures. At the tree stage, on the placement estimate,
the top's mean was 818.8 ps and the partitions were brought to 812.5 to
819.3 ps through chains from the clock port; on the routed parasitics the
top's registers came 40 ps later and the partitions' 40 to 60 ps earlier,
so the chains are faster and the top's own tree slower than the estimate.
The alignment is made on the tree stage's estimate only; the next step is
to align the partitions again in the top's ECO, on the extracted
parasitics. The top's own signoff, which times the partitions through their
views, reads -3.1 ps.

