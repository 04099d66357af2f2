top-29 and top-29f: both ECO passes again on walker-28's final views
====================================================================

Both tops ran both ECO passes again from top-28's and top-28f's routed
databases (``make REVISION=... top-eco2`` at commit da835c4, 8 threads each,
``-o`` on the top's synthesis and clock-tree marks), on abstracts written
from walker-28's final database (``make top-abstracts``, one session a
corner) and on bank-21's and bank-21f's views. Each was then signed off
whole (``signoff run signoff/cls_top[_final].toml -j 4``, about two hours
each, side by side with walker-28's signoff).

ECO passes (the flow's own reports)
-----------------------------------

=============================== ======================= =======================
Pass                            top-29                  top-29f
=============================== ======================= =======================
First ECO                       421 cells (357 added),  437 cells (351 added);
                                859 nets; clean         clean at the third
                                                        attempt (856, 1,112,
                                                        then 1,496 nets)
Second ECO                      19 cells (15 added),    31 cells (26 added);
                                40 nets; clean          clean at the second
                                                        attempt (69, then 335
                                                        nets)
=============================== ======================= =======================

Signoff
-------

=============================== ======================= =======================
Item                            top-29                  top-29f
=============================== ======================= =======================
Verdict                         SIGNOFF OPEN: 28 groups SIGNOFF FAIL: 26 groups
                                pass; open: levels,     pass; failed:
                                record                  electrical; open:
                                                        slack, levels, record
Setup at SS                     +0.3 ps                 -2.3 ps on 4 of 211
                                (``key_data[8]`` into   output endpoints, TNS
                                the key slice)          -6.5 ps
                                                        (``out_data[35]`` to
                                                        ``res_tag[18]``)
Output setup at SS              +10.2 ps                as above
Hold at FF                      +1.0 ps (``key_data``   +1.5 ps
                                into the skid register)
Slew                            met                     met (0.289 ns at TT)
Port skew (clk)                 28.7 ps at FF, 15.2 ps  25.9 ps at FF, 18.1 ps
                                at SS                   at SS
Port skew (aclk)                4.2 ps                  7.0 ps
Clock-pin slew at TT            25.5 ps                 39.6 ps
IR drop                         1.40% VDD, 1.49% VSS    1.40% VDD, 1.49% VSS
Power (with the banks' runs)    218.4 mW                218.9 mW
DRC, LVS, routing               pass                    pass
Bench, coverage, mutants,       pass                    pass
equivalence, gate simulation
=============================== ======================= =======================

The levels group of both fails on the walker, whose own run (walker-28's
signoff) fails; the banks' pass. top-29f's electrical group failed only on
its pending row for slew, which no longer misses; the row is out. The IR
drop counts each bank at its own run's power (52.9 and 53.0 mW), since the
function groups ran; top-28's run without them read 0.42%.

The second pass left ``res_tag[18]`` at +5.4 ps on signoff's extraction of
the first pass, under its 5 ps setup margin, so it did not repair it, and
signoff read -2.3 ps there after the changed nets' route. The top's second
pass now keeps 12 ps of margin (commit d7d1afa).

Flat timing was not run on these tops; they are built again on the
walker's third ECO pass.
