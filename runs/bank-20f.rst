bank-20f: the final bank's ECO with the delay buffer bypass
============================================================

bank-20f is bank-19f's ECO stage run again (``make REVISION=final
bank-eco``, commit 2dbc30e, on bank-18f's routed database and signoff's
extraction of it), with one new pass for the one item that bank-19f's
signoff run left open: a staging word register,
``g_row[5].u_staging.g_word[3].word[19]``, 49.3 ps after the mean of the
clock's registers at SS against the 41.65 ps limit.

Cause
-----

The register hangs on a leaf net of its staging word gate, and that gate's
clock input stands behind three delay buffers (``delaybuf_25_clk`` to
``delaybuf_27_clk``, about 24 ps each at SS) that the tree builder put
ahead of it. On signoff's extraction the register's clock pin read 414.2 ps
at SS. The late-register pass (``port_late.tcl``) moves a late port
register to an earlier leaf net of its own branch within 40 um; the gate's
branch had none, so it stayed (the ECO measured it 46.1 ps late).

Change
------

With ``ECO_PORT_LATE_BYPASS`` = 1 (the final bank's ECO and the walker's;
``Makefile``), a late port register that the pass cannot move has the
nearest delay buffer with one load up its clock path (through buffers and
through a clock gate's clock input) bypassed. The bypass is kept only if
the register then lies nearer the mean and no more port registers lie
beyond ``ECO_PORT_LATE`` (30 ps) from it than before; otherwise the buffer
goes back. The base bank's ECO key was set again by hand after the change
(its settings do not include the pass, and the pass is the only new code
path), so the signed-off bank-19 is not rebuilt.

ECO
---

=============================== ======================================
Pass                            bank-20f
=============================== ======================================
Delay buffers out (ungated)     1 (+16.4 ps left)
Early port registers delayed    2 buffers
Late port registers (>30 ps)    4; 1 bypass kept, 3 bypasses refused
Clock nets split                5 (66.8 to 93.5 ps)
Slew repair                     6 buffers in 5 nets
Hold cells                      11
Cells added or changed          276 (23 added)
Nets routed again               495, 0 violations after 4 rounds
=============================== ======================================

The bypass ahead of the staging gate took the register from 46.1 ps to
23.5 ps late on the ECO's timing, and the port registers beyond 30 ps from
4 to 3. For the three queue entry registers 33.6 to 34.9 ps late, the
bypass the pass tried (``delaybuf_31_clk``) would have put 21 port
registers beyond 30 ps, so it was refused each time.

Signoff
-------

The first whole run (``signoff run signoff/cls_bank_final.toml -j 4``,
commit 2dbc30e) ended SIGNOFF FAIL on one item: nothing failed any more
under the pending row for the final bank's port skew, which signoff then
fails as stale. Every other group passed, and the record was open. The row
was taken out with the record's row, and the run was repeated with
``--record`` (``signoff run signoff/cls_bank_final.toml -j 3 --record``,
commit 06cfc61, on the same database). It ended **SIGNOFF PASS
cls_bank_final**: 26 groups passed, and lock, frozen, antenna, rebuilt,
levels, goals, faults and record had nothing to judge; it wrote its 22
figures to ``runs/signoff.csv``. The lock group is not applicable in a
checkout with no locked limits beside it; run on its own in the project's
checkout it passed (1 of 1). The figures below are the first run's; the
second read the same database.

================================ =========================================
Item                             bank-20f (first run)
================================ =========================================
Setup, func (ps)                 +23.5 SS, +165.5 TT, +228.9 FF
Hold, func (ps)                  +31.4 SS, +18.8 TT, +7.6 FF
Shift setup / hold (ps)          +7,037.1 SS / +7.6 FF
Port skew (of 614 registers)     34.8 ps (limit 41.65)
Clock-pin slew at TT             55.5 ps (limit 60)
IR drop                          0.59% on the worse rail (limit 1.0%)
DRC, LVS, routing                clean
Placed cells, cell area          29,093, 4,910.9 um2
Function                         lines 100%, branches 98.7%, mutants 29 of
                                 30 and control 20 of 20, gate simulation
                                 24 of 24
Power (TT, workload)             53.0 mW, 50.5 mW of it in the SRAMs
================================ =========================================

The project's own checks of ``make signoff``'s bank part were run on the
same database with the same commands: the layout check passed 28 of 28,
the scan flush 23 chains of 291 to 292 flops, and the clock report 6 of 8,
failing, as in every run so far, on its register spread item (all
registers' skew, 121.6 ps at SS and 70.7 ps at FF, against 41.65 ps;
bank-19f's read 145.1 ps and 84.6 ps). The specification's limit is on port
registers, which signoff's port skew item judges.

The final bank's hand-off set was written from the same database
(``make REVISION=final handoff HANDOFF_LEVELS=cls_bank``, commit 06cfc61):
GDS, LEF, Liberty at SS and FF (one corner a session), netlist, SPEF, and
SDC of both modes, with its MANIFEST.
