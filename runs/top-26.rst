top-26 and top-26f: two ECO passes on walker-22's views
=======================================================

top-26f is ``make REVISION=final top-eco2`` at commit 6642f35 on top-25f's
routed database (``-o`` on the top's final mark and on the partitions' ECO
marks), after ``make top-abstracts`` had written the walker's abstracts
again from walker-22's database (``runs/walker-22.rst``). 4 threads. Two
ECO passes:

* the first, as before: the partitions' clock pins aligned again on the
  extraction, early port registers delayed, slew, setup and hold repair,
  changed nets rerouted among the kept wires;
* the second (``top-eco2``, new): repairs on signoff's extraction of the
  first pass's database, with the clock passes left out and setup repaired
  by sizing, Vt and pin swaps alone (``ECO_SETUP_SIZING_ONLY``), so that
  every net that the repair reads keeps its extraction. top-25f's first
  pass had repaired hold on clock nets that it had just changed, and the
  flow's extraction after its route then read -23.4 ps at FF, as signoff
  did (``runs/top-25.rst``).

=============================== ================================ ================================
Pass                            first                            second
=============================== ================================ ================================
Partition alignment             walker 851.0 ps, banks 854.4 to  left out
                                861.3 ps, against the top's
                                863.7 ps; no buffers
Slew repair                     367 misses, 402 buffers          20 misses, 25 buffers
Setup repair                    +5.2 ps on its own timing        +5.9 ps, by sizing alone
Hold cells                      90                               18
Cells added or changed          561 (492 added)                  53 (43 added)
Nets routed again               1,098, clean in 4 rounds         112, clean in 3 rounds
Flow's extraction after route   -24.5 ps (``u_axi.axi_rdata``)   no setup or hold miss
=============================== ================================ ================================

Signoff of top-26f
------------------

``signoff run signoff/cls_top_final.toml -j 4`` (every group) on 6642f35's
configuration, SIGNOFF FAIL with 24 groups passed. It read the pending list
as it stood before this record, whose rows for top-24f's setup, hold, slew
and V6 markers no longer failed, and failed those groups on them too (the
rows are now removed):

=============================== ======================================
Item                            top-26f
=============================== ======================================
Setup                           +2.5 ps at SS, +188.2 at TT, +251.6
                                at FF (func); shift +6,675 ps at SS
Hold                            +19.6 ps at SS, +9.8 at TT, +0.5 at FF
                                (``key_data[83]`` into the key slice;
                                func and shift)
Output setup at SS              -1.6 ps on 2 of 211 outputs,
                                ``u_result_slice.out_data[38]`` into
                                ``res_tag[21]``
Electrical (slew, capacitance)  pass
Clocks                          pass: port skew 27.4 ps, clock-pin
                                slew 42.3 ps at TT
IR                              1.40% on VDD, 1.50% on VSS (of 2.0%)
DRC (236 of 1,176 windows)      no marker; the group fails only on the
                                pending row of top-24f's V6 markers,
                                which the run read and which is now
                                removed
LVS, routing, equivalence, rtl  pass
Power, bench, coverage,         pass (bench 688 Mkeys/s)
mutants, gate-level simulation
Macros                          fail: the walker's LEF in the layout
                                (walker-20's abstract, obstructions to
                                174.353 um) against walker-22's
                                (174.317 um)
Levels                          fail: the walker's own run fails
=============================== ======================================

Every figure that the top's own design sets passes but one output path by
1.6 ps. The LEF miss is this run's own: the top's stages through its route
ran on walker-20's abstract, and the ECO passes on walker-22's, whose
obstructions end 36 nm lower since the walker's ECO changed its wires at
the north edge. A top built once the walker's database is final takes one
abstract throughout.

Flat timing (``scripts/flat_timing.tcl``, one mode and corner at a time, on
bank-20f's, walker-22's and top-26f's databases and extractions):

=============================== ================ ================
Mode and corner                 Setup (ps)       Hold (ps)
=============================== ================ ================
func SS                         -68.2            +11.8
func FF                         +147.5           -21.1
shift SS                        +6,675.3         +12.6
shift FF                        +7,040.8         -22.2
=============================== ================ ================

The setup miss lies inside walker-22 (its clock gate enable path above).
The hold misses are the key inputs into the key slice (``key_data[83]``
into ``out_data[83]``), which the top's own signoff through the walker's
and banks' views reads as met. The registers' mean arrivals at SS: the
top's 861.8 ps, the banks' 826.6 to 836.3 ps and the walker's 800.0 ps,
within 61.8 ps (top-24f: 39 ps).

top-26
------

``make top-eco2`` at commit b825657 on top-25's routed database, with
walker-22's views. A first try (at 6642f35) stood at one router violation
from its fourth round on, of the 64 rounds that the script allowed, and
was stopped; the top's ECO routes now stop after 12 rounds, and a pass that
ends with violations retries with those nets and every net of their cells
routed again (FLW 1067).

=============================== ======================================
Attempt                         First pass at b825657
=============================== ======================================
1                               1,355 nets rerouted; one M4 spacing
                                violation, ``net5022`` against
                                ``u_bank1``'s obstruction
2                               1,489 nets; one, ``u_return1.
                                bank_rsp_data[61]`` against
                                ``u_bank1``
3                               2,026 nets (902 of them around the
                                cells of the earlier attempts' nets);
                                the same violation
=============================== ======================================

Every violation lies on M4 between x = 323.123 and 323.190 um, the last
67 nm before bank 1's west edge (323.19 um). The cause was not traced on
the layout. The bank's abstract marks M4 as obstructed up to its edge
outside its pins, so a wire that reaches a pin there may stand closer to
the obstruction beside the pin than the spacing allows; that is a guess
to check first. top-25's ECO had ended on two violations of the same kind
at the same edge (y = 163.4 and 171.3 um); top-25f's and top-26f's routes,
on the final bank's abstract, ended clean. The base top has no ECO database from this
session; its last signoff figures stay top-24's.
