bank-18f: the final revision's bank on the spread pins
======================================================

bank-18f is the final revision's bank (the two-entry stash) in the base
outline, placed on the pin table of bank-18, so that its pins are the base
revision's, with the flow of bank-18. ``make REVISION=final`` on 6 threads.
Its walker is the base revision's: the walker's RTL reads neither the
revision's define nor the parameters it sets, so ``build/final`` now links
to the base walker rather than building the same netlist again, and make
stops if a walker source ever names them.

=========================== ==============
Stage                       bank-18f
=========================== ==============
Tree setup / hold (ps)      -7.4 / -43.1
Global route overflow       0
After its repair (ps)       +3.2
Detailed route              clean
=========================== ==============

First ECO and signoff
---------------------

The first ECO routed clean in one attempt (71 cells changed, 127 nets
routed again). Its whole signoff run ended SIGNOFF FAIL:

::

   FAIL  slack        setup/func/SS: -0.071452 ns, rst_n_q to u_stash.u_s6_gate.u_icg/ENA; 3 of 14380 endpoints
   FAIL  clocks       port_skew/func/SS/clk: 0.065937 ns, rst_n_q at 0.4059, mean 0.34; 26 of 614 port registers over
                      slew/func/TT: 87.454 ps (at most 60), g_row[1].u_staging.g_word[2].word[1]; 36 of 6704 pins over
   FAIL  electrical   slew/func/SS: 3 pins over; worst u_stash.u_s6_gate.u_icg/SE 0.322 ns (at most 0.32)
   FAIL  record       runs/signoff.csv has no row for cls_bank_final
   PASS  ir (0.54% and 0.59%), drc, lvs, routing, equiv, bench, coverage, mutants

The three setup misses run from the reset register into the stage-6 clock
gates of the stash and of ways 0 and 1, and two of the path's cells are
``load_slew11193`` and ``wire11192``, HB1xp67 delay cells of 109 and 140 ps
that the ECO's slew repair had inserted as buffers: neither is in the
routed database before the ECO. The ECO freed the delay cells before its
slew and setup repair; it now frees them for hold repair only. The stash's
compare paths are not among the misses: the worst of them,
``u_stash.probe_key_s7[74]`` into ``u_pick.rsp_data[4]``, meets by 15.7 ps
at SS (review finding R7). Hold was +9.1 ps at FF.

Second ECO
----------

Run again with the fixed script on the same routed database, the ECO's own
timing after its route reads +14.8 ps, on the stash's compare paths into
``u_pick.rsp_data``. Its whole signoff run (``make REVISION=final
signoff-bank``) had written its timing reports but not its verdict when the
session ended. Those reports read setup +14.8 ps at SS, the worst path the
stash's ``probe_key_s7[74]`` into ``u_pick.rsp_data[4]`` (review finding
R7), and hold +9.1 ps at FF. The reset paths into the clock gates no longer
miss, so the final bank's setup row is taken off the pending list; its
clock, slew and record rows stay until a finished run reads them.
