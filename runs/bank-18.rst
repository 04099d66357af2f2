bank-18: spread pins, scan port registers and the ECO's access retry
===================================================================

bank-18 reruns the bank from its placement with four changes:

* the pins stand at an even pitch of 0.0965 um over the 62 um of the east
  edge nearest the middle channel, M4 and M6 by turns, in the order the pin
  placer gave them (``flow/cls_bank/pins_spread.tcl``). The placer alone had
  packed the 447 request data pins into 28 um, where top-20's router left
  211 violations; they now take 43 um, and the walker-facing pins end 51 um
  up,
* the port skew pass counts the registers on the scan ports' paths too,
  since ``scan_in`` and ``scan_out`` carry budgets in func mode as well
  (bank-17's 24 early port registers included the last register of a
  chain, ``g_way[1].u_way.diff_s6[36]``, which drives ``scan_out[4]``). A
  first tree stage of this run without the change counted 584 port
  registers; with it the pass counts 607, as signoff does. An early
  register's buffer is now a BUFx4 shared by at most six registers (a BUFx2
  on ten had read 86 ps of clock-pin slew in walker-18),
* a register that the tree builder leaves on a net that also drives clock
  buffers moves to the nearest leaf net (none in the bank),
* the ECO keeps 8 ps of hold and 10 ps of setup, and retries its route when
  the router stops on a pin without an access point.

The outline and RTL are bank-17's. ``make`` on 6 threads, with the walker
and the final revision's bank running beside it.

=========================== ============== ==============
Stage                       bank-17        bank-18
=========================== ============== ==============
Placed WNS (ps)             0.0, TNS 0     +100.9
Tree setup / hold (ps)      +0.95 / +26.1  -10.4 / +25.2
Global route overflow       0              0
After its repair (ps)                      +0.1
Detailed route              clean, 7       clean, 7 rounds (55 min)
Setup on signoff's SPEF     -0.8           -9.6 (``u_pipe.sub_s5[3]``)
=========================== ============== ==============

ECO
---

The ECO delayed no port register (none more than 15 ps early on the
extracted parasitics, 170 more than 15 ps late), resized and added 11 cells
and rerouted their 28 nets. Its router stopped twice on a pin without an
access point, both scan enable pins of way 3's difference registers on nets
it had not touched:

::

   [ERROR DRT-1231] Pin g_way\[3\].u_way.diff_s6\[127\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1025] Pins without an access point on nets net2624: they lose their wires in the next attempt.
   [ERROR DRT-1231] Pin g_way\[3\].u_way.diff_s6\[22\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1025] Pins without an access point on nets net2626: they lose their wires in the next attempt.

The third attempt routed both nets again and finished clean. The stage now
runs up to three attempts, each naming the nets of the previous one's
failing pins.

Signoff
-------

The whole run on the ECO database (``make signoff-bank``) met every slack
item: setup +8.2 ps at SS (``u_config.refused`` into a row SRAM's address),
+150.0 ps at TT and +223.6 ps at FF, hold +10.7 ps at FF, +31.8 ps at SS.
The slack group still failed, only on the pending row for the setup miss of
bank-17, which signoff asks to be removed:

::

   FAIL  slack        pending/setup/*: nothing fails under the pending row cls_bank:slack:setup/*: remove the row
   OPEN  clocks       port_skew/func/SS/clk: 0.044617 ns (at most 0.04165), g_queue[2].u_queue.in_valid at 0.3648, mean 0.3202; 4 of 607
                      slew/func/TT: 83.358 ps (at most 60), u_pipe.sub_s5[3]; 16 of 6129 pins over
   OPEN  electrical   slew/func/SS: 6 pins over; worst place2154/A 0.3508 ns (at most 0.32)
   PASS  ir (VDD 0.80%, VSS 0.77%), drc, lvs, routing, equiv, gatesim, bench, coverage, mutants, record

The row is removed. Project checks: layout 28 of 28 pass, scan flush
23 chains of 266 to 267 pass, and the clock report fails on its all-register
limit (108.6 ps at SS, 67.0 ps at FF, against 41.65 ps; bank-17: 133.2 ps).

======================== ================== ==================
Figure                   bank-17 (2nd ECO)  bank-18
======================== ================== ==================
Setup SS / TT / FF (ps)  -0.8/+132.7/+209.1 +8.2/+150.0/+223.6
Hold FF / SS (ps)        +13.3 / +30.7      +10.7 / +31.8
Slew pins over at SS     2 (0.353 ns)       6 (0.351 ns)
Port registers over      24 (63.5 ps)       4 (44.6 ps, late)
Clock-pin slew at TT     7 pins, 68.2 ps    16 pins, 83.4 ps
IR drop VDD / VSS        0.73%              0.80% / 0.77%
Placed cells             26,903             27,198
======================== ================== ==================

The port registers that are left are late, not early. The clock pins over
60 ps sit on leaf nets of gated branches whose sinks spread wider than the
20 um the tree builder keeps for the ungated leaves (the worst, behind the
s5 probe gate, spans 41 x 34 um with 16 sinks). Neither has a fix in this
run.
