walker-19: bank pins, the register tree's balance and the SRAM taps
====================================================================

walker-19 reruns the walker from its placement on the bank pin table of
bank-18, with three changes to its clock tree:

* each SRAM's clock buffer stands beside the leaf buffer whose input net it
  joins and drives the wire to the SRAM itself (``CLS_SRAM_BUFFER_AT_TAP``).
  In walker-18 the buffer stood at the SRAM pin, the wire to it hung on a
  level-2 net of the register tree, which read 218 ps of slew, and the
  register files were clocked 140 ps after the hash registers that their
  read data reaches,
* the balancing buffers that the tree builder puts ahead of the free
  register tree come out one at a time while that brings the free
  registers' mean arrival nearer the mean of all registers
  (``CLS_UNGATED_BALANCE``; walker-18's free registers came 45 ps after it
  and were most of its 121 late port registers),
* a register on a net that also drives clock buffers moves to the nearest
  leaf net (walker-18 had one on a level-2 net, at 181.5 ps of clock-pin
  slew at TT), and the port skew pass uses the scan ports' registers and a
  BUFx4 for every six early registers, as in bank-18.

The ECO routes every net again on its guides (``ECO_REROUTE_ALL``), since
walker-18's ECO, which rerouted 2,406 changed nets among the kept wires,
stood at 1,000 violations after eight rounds. ``make`` on 8 threads.

Tree trial
----------

The tree changes were first tried on walker-18's placed database (old
pins) in a folder of its own: the tree stage went from -30.1 to +0.03 ps of
setup and from -28.3 to +5.2 ps of hold. One register moved off a trunk
net, and the first trial's balance found the chain's head one buffer
further up than the script looked, took no buffer out and left the free
registers 22.5 ps after the mean; with that fixed it took one out and left
them 2.7 ps after it.

Stages
------

======================== ================ ====================================
Stage                    walker-18        walker-19
======================== ================ ====================================
Placed WNS (ps)          0.0              -33.1 (TNS -74)
Tree setup / hold (ps)   -30.1 / -28.3    -36.7 / +0.2
Free registers vs mean                    +11.8 ps, no buffer out
Port skew buffers        89               124
Global route overflow    455              710 (M5 533)
After its repair (ps)    -65.1            -84.1 (TNS -935)
Detailed route           30 rounds, 1     29 rounds, 4 left (70 min)
On signoff's SPEF (ps)   -63.2            -79.8 (TNS -5.4 ns), hold +2.2
======================== ================ ====================================

The worst paths after the tree are a port register (``u_intake.alloc_key``)
behind a 166 ps hold cell into a key register file's write data, and the
slot clock gates' enables. After the global route and after routing the
worst is again a register file's read into ``hash_partial``: the read data
net ``rdata[4]`` of port 0's key register file runs 221 ps of wire to its
first gate on the global route's estimate (walker-18: 141 ps). The SRAM
buffer's own arrival improved (its input now sees the level-2 net beside
the leaf buffer, not at the far end of a wire to the SRAM), but the wire
from the register file to the hash logic is the larger part of the path,
and it is set by where the placer puts the hash logic.

The router's violations all stand within 2.5 um of the lower west corner of
port 1's descriptor SRAM, on M3, between the SRAM's read data nets and a VDD
shape: the same spot as walker-17's short and, within a few um, walker-18's
last violation.

::

   violation type: Short
           srcs: net:VDD net:g_port\[1\].u_port.desc\[81\]
           bbox = (79.7550, 126.6130) - (79.7580, 126.6470) on Layer M3

ECO
---

The ECO ran on signoff's parasitics of the routed database. Its port skew
pass delayed 187 early port registers (51 buffers; 452 port registers stay
more than 15 ps late), its slew repair and setup repair took the walker from
-79.8 ps to -12.8 ps on its own timing (852 cells resized), the worst left on
the receipt gates' enables, and hold repair added 321 delay cells (+6.2 ps,
short of the 8 ps margin). 1,657 cells were added or changed and 3,816 nets
had to be routed again.

It did not finish. The first attempt destroyed every wire before the
incremental global route, which then routed every net again and had not
ended after 50 minutes; it was stopped. The script now destroys the wires
after the incremental global route, which then took a few minutes. The
second attempt's detailed route read 76,969 violations after its first pass
(25 minutes on a machine shared with two signoff runs and the top) and was
stopped at the end of the session. walker-19 therefore has no ECO database
and no signoff run of its own; its open items in the pending list remain
walker-18's figures.

Third ECO attempt (with the clock passes)
-----------------------------------------

The ECO was run again with the passes that bank-19 brought in
(``runs/bank-19.rst``). An earlier start of it stopped at
``eco_timing.tcl`` line 118 on a command name that the script does not
contain ("setld"): the script had been edited while the run was reading
it. Runs now start from a checkout of a fixed commit of their own.

On signoff's extraction of walker-19's routed database the ECO took one
delay buffer out ahead of the ungated tree (ungated registers -0.3 ps from
the mean after it), delayed early port registers with 52 buffers, moved no
late port register (22 stay more than 30 ps late, with no earlier leaf net
of their branch within 40 um), and split 21 of the 24 clock nets with
pins over 62 ps at SS; the other three are the SRAM clock nets of the
three descriptor SRAMs, one sink each (78.5 to 104.1 ps), which a split
cannot help. Setup repair reached -12.8 ps on its own timing (504 cells
resized), hold repair left -25.0 ps at one scan input, which got a delay
cell. 1,582 cells were added or changed and 3,496 nets changed; with
``ECO_REROUTE_ALL`` all 42,846 other nets lost their wires too.

The detailed route did not converge: 79,610 violations after the first
round, then 34,617, 31,389, 17,964, 15,037, 13,455, 12,432 and 11,987
after round eight, at about nine to fifteen minutes a round on a shared
machine. walker-19's own route from the global route's guides stood at
1,247 after its fourth round and at 4 after its 23rd. The ECO was stopped
after round eight, 1 h 40 min into its route, so that the tops and the
banks' signoff runs had the machine. walker-19 therefore still has no
ECO database; its routed database stands as the walker's final views, and
the tops of this session are built on it.

Signoff run on the routed database
----------------------------------

With its ECO stopped, walker-19's routed database had its whole signoff
run (``signoff run signoff/cls_walker.toml -j 2``, commit 5daaeb1, whose
pending list still held walker-18's rows). It ended **SIGNOFF FAIL**: 20
groups passed; rtl, routing, lvs and slack failed; clocks, electrical and
record were open. The pending list now carries walker-19's figures for each
miss, and slack's failure was in part walker-18's output setup row, under
which nothing failed any more.

=============================== ===========================================
Item                            walker-19 (routed)
=============================== ===========================================
Setup at SS                     -79.8 ps, 283 of 19,664 endpoints, TNS
                                -5.58 ns (register file read into
                                ``hash_partial``)
Hold at FF                      -2.4 ps on one scan input
Slew                            148 pins over 0.32 ns at SS (0.417 ns)
Port skew                       9 of 1,386 over 41.65 ps at SS (82.0 ps)
Clock-pin slew at TT            131.9 ps on 38 of 8,962 pins
Routing, LVS                    4 router violations, 3 shorts, at port 1's
                                descriptor SRAM corner
rtl                             2,089 of 8,745 registers and 20 macro
                                inputs differ from the RTL (walker-18's run
                                passed this group)
IR drop                         0.50% VDD, 0.46% VSS
DRC (deck), equivalence         pass
Function                        bench, coverage (100%, 100%), mutants (29 of
                                30, 19 of 20), gate simulation pass
Placed cells, area              52,741, 8,139.6 um2
Power                           97.6 mW
=============================== ===========================================
