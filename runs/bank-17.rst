bank-17: slew limit and port skew in the flow
=============================================

bank-17 reruns the bank from its floorplan with the partitions' flow
changes: the data slew limit of 0.32 ns in the SDC (bank-16 had 22 pins up
to 0.360 ns at SS), early port registers delayed after the tree
(``PORT_SKEW_TARGET = 15``), and feed points at every stack column of the
top's grid. The outline, pins and RTL are bank-16's. ``make`` on 6
threads, the ECO stage on 4.

=========================== ============ ============
Stage                       bank-16      bank-17
=========================== ============ ============
Placed WNS (ps)             +128.5       0.0, TNS 0
Tree setup / hold (ps)      +1.5 / +28.3 +0.95 / +26.1
Global route overflow       0            0
Detailed route              clean        clean (7 rounds, 48.2 min)
ECO                         1 resized    1 resized, 2 nets routed again
=========================== ============ ============

The tree stage's port skew pass found no port register more than 15 ps
early on the placement estimate (38 late), so it added no buffer.

Signoff
-------

The whole run on the ECO database (``make signoff-bank``) ended SIGNOFF
FAIL on slack alone, with the clock and slew items open on the pending
list:

::

   FAIL  slack        setup/func/SS: -0.000427 ns, cfg_op[0] to u_config.in_op[0]$_DFF_P_/D; 1 of 13226 endpoints
   OPEN  electrical   slew/func/SS: 8 pins over; worst place2125/A 0.3696 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.062938 ns, g_way[1].u_way.diff_s6[36] at 0.2792, mean 0.3422; 24 of 607
                      slew/func/TT: 68.169 ps (at most 60), u_config.in_addr[4]; 7 of 6129 pins over
   PASS  ir (0.73%), drc, lvs, routing, equiv, gatesim, bench, coverage, mutants, record

======================== ================== ==================
Figure                   bank-16            bank-17
======================== ================== ==================
Setup SS / TT / FF (ps)  +2.2/+139.1/+214.9 -0.4/+133.2/+209.0
Hold FF / SS (ps)        +6.4 / +37.8       +6.1 / +30.8
Slew pins over at SS     22 (0.360 ns)      8 (0.370 ns)
Port registers over      24 (65.6 ps)       24 (62.9 ps)
Clock-pin slew at TT     4 pins, 64.1 ps    7 pins, 68.2 ps
IR drop                  0.71%              0.73%
Power                    52.9 mW            52.9 mW
======================== ================== ==================

The SDC limit brought the slew misses from 22 to 8 pins, and those that are
left are on placement buffers whose wires the extraction reads longer than
the global route's estimate. The port registers are still up to 63 ps
early after routing, although the tree stage saw none of them more than
15 ps early: the tree is timed on the M5 wire estimate there, and the
gated way-pipeline branches route shorter than that. The project's clock
report reads the registers of the bank over 133.1 ps at SS (297.7 to
430.8 ps), against 41.65 ps that it applies to every register.

The ECO stage therefore now delays early port registers itself, on the
extracted parasitics (``ECO_PORT_SKEW = 1``), and the bank's ECO repairs
slew as the walker's does (``ECO_REPAIR_DESIGN = 1``).

Second ECO
----------

The second ECO ran on the same routed database with these settings. It
found 35 port registers more than 15 ps early on three leaf nets and gave
them three buffers, repaired three slew nets, resized one cell and routed
clean. Its whole signoff run ended SIGNOFF FAIL on slack again:

============================ ==================== ====================
Figure                       first ECO            second ECO
============================ ==================== ====================
Setup SS / TT / FF (ps)      -0.4/+133.2/+209.0   -0.8/+132.7/+209.1
Hold FF / SS / TT (ps)       +6.1/+30.8/+19.0     +13.3/+30.7/+22.1
Slew pins over at SS         8 (0.370 ns)         2 (0.353 ns)
Port registers over          24 (62.9 ps)         24 (63.5 ps)
Clock-pin slew at TT         7 pins, 68.2 ps      7 pins, 68.2 ps
IR, DRC, LVS, routing        pass                 pass
============================ ==================== ====================

The port registers that signoff reads early (``g_way[1].u_way.diff_s6[36]``
and the other way-pipeline registers) are not among those that
``port_skew.tcl`` finds from the ports on the same parasitics, so they kept
their clocks; the two sets of port registers differ, and the script's was
not checked against signoff's. The setup miss is the ``cfg_op[0]`` input
into ``u_config.in_op[0]``, whose budget counts from the mean register
arrival, and the ECO's own timing of it read positive slack. It is listed
on the pending list with its figure. The project's clock report reads the
bank's registers over 133.2 ps at SS.
