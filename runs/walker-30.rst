walker-30: a Vt pass and a pass of listed moves on walker-29
==============================================================

walker-30 is the walker's fourth and fifth ECO passes (``make
walker-eco4``, ``make walker-eco5``), on walker-29's routed database and
signoff's extraction of it, 8 threads.

Why
---

walker-29's signoff (``runs/walker-29.rst``) failed on setup (-8.8 ps at
SS on 2 receipt gate enables), slew (4 pins at SS, ``scan_out[16]`` at
0.384 ns), clock-pin slew (one pin at 62.0 ps at TT) and port skew
(59.8 ps at SS on 34 of 1,386 port registers). Each earlier routed pass
routed every net again and its timing moved with that route; these two
passes keep every wire but those of the nets that they change.

Reading the misses
------------------

The misses were read with ``scripts/what_if.sh``, which loads the walker
as signoff's timing step does (that run's Liberty list, signoff's
database and extraction of walker-29, ``so_walker_eco3``, the functional
SDC read after the extraction, one corner a session), and makes Vt swaps
by odb's ``swapMaster`` and pin moves in the session only. On walker-29 as
it was it gives signoff's figures to the tenth of a ps: mean clock arrival
382.92 ps at SS, 34 of 1,386 port registers over 41.65 ps from it (worst
59.8 ps), setup -8.8 ps, the four slew pins.

* All 31 late port registers but three sit behind port 0's receipt clock
  gate for bank 0 (``g_receipt[0].g_bank[0].u_gate_receipt``), the same
  gate whose enable misses setup. The gate, an ICGx4 in RVT, drives its
  four leaf buffers through 30.1 fF with 127 ps of slew at SS; in LVT
  (same cell, same footprint) it brings them from 52 to 60 ps late to
  about 41, and its enable's setup from -8.8 to +10.1 ps. Port 2's gate
  for bank 0 (-1.1 ps) goes to LVT for its enable, and port 1's (+2.0
  ps, port registers up to 41.6 ps late) for both.
* The other three late port registers are configuration word 7's
  registers 25, 26 and 31, the ends of scan chains, behind
  ``u_config.g_word[7].u_gate_word``: 54.3, 43.0 and 46.1 ps late. The
  gate in LVT takes 25 to 47.6 ps and the others under the limit. Word
  7's registers lie from x = 34 to 83 um and y = 48 to 162 um; register
  25, at (80.5, 160.1) um, sits on a leaf net whose buffer stands 45 um
  away, and its neighbours 21, 27 and 28 sit on the gate's split net
  ``clock_slew_net_93``, about 10 ps earlier. Moved there it reads 38 ps.
  ``port_late.tcl`` would not take it: it moves a register only to a
  leaf net 10 ps inside its limit.
* Slew: ``scan_out[16]``'s output buffer ``output2963`` (BUFx2) stands
  at (98.2, 95.6) um, 95 um north of its pin, and drives 41.6 fF. In SLVT
  it reads 0.355 ns (limit 0.32); a second buffer halfway down is
  needed. The three slot threshold registers' D pins (0.324 ns) share
  one driver, ``place11967`` (BUFx5, 23 loads, 46 fF); in SLVT they meet.
* Clock-pin slew: ``u_config.g_best[43].best[10]`` (62.0 ps at TT,
  70.4 ps at SS) is one of eight registers on a leaf net 17 by 21 um
  across; its gate in LVT changes nothing, so the net is split.
* Swapping 14 of the 16 SLVT cells of the clock network to LVT (the
  project's layout check; the trunk buffers from ``clkbuf_0_clk`` down to
  the leaves, all but the two receipt leaf buffers) moved the mean 21 ps
  later and put 114 port registers over the limit (worst 84.7 ps), with
  setup -15.7 ps at SS and hold -9.1 ps at FF: the tree was balanced with
  them. They stay SLVT.

``scripts/what_if.sh cls_walker build/so_walker_eco3 CORNER func
flow/cls_walker/eco_vt.list flow/cls_walker/eco_moves.list`` (the lists as
landed; the buffer on ``scan_out[16]`` is not modelled) reads at SS: mean
382.72 ps, port skew 0 over (earliest -15.8, latest 40.7 ps, port 0's
receipt registers for bank 0), setup +8.6 ps, hold +15.8 ps,
``scan_out[16]`` 0.355 ns; at FF hold +3.4 ps (from the moved
``u_config.g_best[43].best[10]`` into a scan input) and port skew 30.2 ps;
at TT port skew 33.0 ps and no clock pin over 58.8 ps. The moved pins'
new wires have no extraction there, so the moved registers read early.
An earlier form of the same session, with register 25 moved alone, read
in shift the same hold as in func.

The fourth pass: Vt swaps alone
-------------------------------

``flow/scripts/eco_vt.tcl`` now swaps the cells named in
``flow/cls_walker/eco_vt.list`` (the four gates to LVT, the two drivers to
SLVT) by ``swapMaster`` with an incremental global route open and never
closed, and checks that every net keeps its wires (FLW 1105), that nothing
but Vt changed (FLW 1092, 1093), that no clock gate or clock network cell
becomes SLVT (FLW 1099), and hold at every corner (FLW 1095). The
resizer's own swap, which took the wires of the swapped cells' nets in
walker-29's trials, is no longer called. Run: 6 cells swapped; no cell
moved and no wire changed.

The fifth pass: listed moves
----------------------------

``flow/scripts/eco_moves.tcl`` makes the moves of
``flow/cls_walker/eco_moves.list`` (register 25's clock pin onto
``clock_slew_net_93``; ``u_config.g_best[43].best[10]``'s onto its
gate's other leaf net; a BUFx4f in SLVT at (98.2, 45.0) um driving
``scan_out[16]``), repairs hold to 3 ps, and routes only the nets whose
pins changed among the kept wires.

Starts:

1. Stopped by its own hold check (FLW 1111): -0.8 ps at FF into
   ``u_config.g_best[7].best[14]``'s scan input after the two splits
   (``g_slot[24]``'s best gate, 78.8 ps at SS, and
   ``u_config.g_best[43]``'s leaf, 70.4 ps). The pass now repairs hold.
2. Stopped by its own setup check (FLW 1117): -10.1 ps at port 0's
   receipt gate enable for bank 0, which signoff's order of reading
   gives +10.1 ps. The session had read the SDC before the extraction,
   so the SDC's reference register (the one nearest the mean arrival,
   ``-reference_pin``) was picked on pin loads alone. Both new scripts
   now read the extraction first; then the same session read +8.3 ps.
   The setup check now stops the pass only if setup misses by more than
   before the moves. ``eco_timing.tcl``, which the earlier passes of
   every level ran, reads the SDC before the extraction too (an open
   item).
3. The router stopped on a pin without an access point (DRT-1231,
   ``u_config.g_best[42].best[1]``'s D, beside the split's new buffer).
   The pass now marks such cells, and its next attempt routes the nets of
   every cell within 2 um of them again.
4. Routed clean on its third attempt (563 nets routed again: 14 changed
   ones and the nets of the cells within 2 um of the two registers whose
   pins had had no access point; 16 violations after the first round, 0
   after the second). Signoff's timing of it (the run was stopped once
   its slack group had reported) read setup -38.6 ps at SS into the
   enable of ``clock_slew_94``: the pass had also split the clock nets
   over 68 ps at SS (``clock_slew.tcl``), and one of them was below
   ``g_slot[24]``'s best gate (78.8 ps at SS but 58.8 at TT, under the
   limit), so the gate was copied 30 um away and its enable net with it.
   The slew group passed. The pass now splits no clock net; the one clock
   pin over 60 ps at TT, ``u_config.g_best[43].best[10]``, moves to its
   gate's other leaf net, at the same depth below the gate (its eight
   registers read 36 to 42 ps at SS).
5. With the splits left out (6 nets changed: the two moved pins' old
   and new nets, ``scan_out[16]`` and the new buffer's input; the hold
   repair found nothing), the first two attempts stopped on pins without
   an access point, on the same two registers as in the fourth start
   (``u_config.g_best[42].best[1]`` and ``g_slot[50].u_slot.payload[7]``),
   and the third (555 nets) ended its 16 rounds with one short on M3
   between ``g_port[1].u_port.desc[0]`` and its descriptor SRAM's
   obstruction at the SRAM's lower right corner, (77.58, 126.77) um.
   The pass now hands the cells of a violation's nets to the next
   attempt, as it does those of a pin without an access point.

State at the end of the session
-------------------------------

The fourth pass is built (``build/cls_walker_eco4``), and signoff's
extraction of it (``so_walker_eco4``) passed its parasitics group. The
fifth pass was started again at commit 1c189cd: its first two attempts
stopped on the same two pins without an access point, its third (555
nets) again held the M3 short against port 1's descriptor SRAM through
its 16 rounds, and its fourth, routing again the nets of the cells
around those two registers and around the short's logic cell (799 nets),
routed clean after 8 rounds. Its hold repair found nothing to repair.
The flow's own final report of it reads setup +8.2 ps at SS, TNS 0 (with
its own extraction, the SDC read before it). The walker's final views now
come from the fifth pass; walker-30 has no whole signoff run yet, and
walker-29's signoff stays the walker's last whole run, whose figures the
pending rows for clock-pin slew and port skew keep.

Signoff's parasitics, slack and electrical groups alone (``signoff run
signoff/cls_walker.toml --only parasitics,slack,electrical``, on 8ec890b's
configuration) read setup +8.2 ps at SS and hold
+1.0 ps at FF (``g_receipt[2].g_bank[3].match[4]`` into
``g_slot[14].u_slot.best[2]``; walker-29's worst hold was +5.1 ps),
and no slew pin over its limit; both groups failed only on the
pending rows for walker-29's setup and slew, which are out. Port skew and
clock-pin slew (the clocks group) were not run.

Figures of the runs above:

========================= ============================================
Item                      Read
========================= ============================================
Fourth pass               6 cells swapped (4 clock gates to LVT, 2
                          buffers to SLVT), no wire lost (FLW 1096)
Its session, SDC read     setup +8.3 ps at SS at port 0's receipt gate
after the extraction      enable for bank 0 (signoff's order, in the
                          probe session: +10.1 ps)
Fifth pass, fourth start  563 nets routed again, clean after two rounds;
                          signoff (stopped after its slack group): setup
                          -38.6 ps at a copied gate's enable, slew met
Fifth pass, fifth start   6 nets changed, 555 routed again on the third
                          attempt, 1 short left after 16 rounds; 799 on
                          the fourth, clean after 8 rounds; flow's final
                          report +8.2 ps at SS
========================= ============================================
