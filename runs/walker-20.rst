walker-20: the read pin escape, long-wire repeaters and the SRAM tier clock
===========================================================================

walker-20 reruns the walker from its floorplan (``make walker-final``, then
``make walker-eco``, 8 threads) with three changes, each at a cause that
walker-19's runs showed:

* **Read pin escape** (``flow/scripts/pdn_escape.tcl``, the walker's
  ``POST_PDN_TCL``). A descriptor SRAM has all its read data pins in the
  lowest 12.3 um of its pin edge, on M4 at the 48 nm pitch, and the first
  core strap pair stands 2.0 to 2.6 um from that edge, with an M2-to-M5 via
  stack on every rail. walker-17 to walker-19 all ended their route with
  shorts between read data nets and those stacks at port 1's lowest read
  pins (walker-19: ``VDD`` to ``desc[81]`` on M3 at 79.76, 126.61 um), and
  walker-19's global route overflowed most there. The stacks below M5 now
  leave a zone 5 um deep beside the read pins, from 5 um below the macro to
  1 um above its last read pin (180, 185 and 272 shapes beside the three
  SRAMs); the straps stay, and the rails in the zone draw from the next
  stacks one strap pitch away.
* **Long-wire repeaters** (``CLS_MAX_WIRE_LENGTH`` = 100 um, in
  ``flow/scripts/place_repair.tcl`` before setup repair). walker-19's key
  register files, in the south tier, drove their read data 100 to 120 um
  north to the hash logic unbuffered: 221 ps of wire on the worst path
  after the global route. On the placed database 100 um gave 794
  repeaters, one on each such net; 60 um gave 2,901 and a worse placed
  slack.
* **SRAM tier clock** (``CLS_SRAM_TIER_CLOCK``, in
  ``flow/scripts/cts_repair.tcl``). walker-19 hung each SRAM on its nearest
  leaf's input net, six register files on one level-2 net of 21 loads (145
  ps of slew at their buffers); its signoff clocked the SRAMs at 439.5 ps
  against the registers' 392.2 ps (SS), and its worst path after the global
  route had 127 ps of that skew against it. Each macro tier's SRAMs now
  take their clock from the ungated register tree's root through one
  BUFx16f, and each SRAM's own buffer stands 3 um from its clock pin. The
  other route, moving each SRAM's buffer up the tree toward the registers'
  mean (the SRAM clock step), was tried first on walker-19's placement:
  it took all 21 SRAMs to the root again, as in walker-16, and each next
  SRAM came later (port 2's at 382 to 395 ps against a mean of 348.6 ps).
  The tier clock on the same placement put them at 357.1 to 374.6 ps
  against 349.8 ps.

The netlist, the macro placement and the placer's settings are walker-19's,
so its global placement is taken to repeat walker-19's (not compared cell by
cell); the repair after it found the same 794 wires over 100 um as the
trial on walker-19's placed database.

Stages
------

======================== ==================== ====================
Stage                    walker-19            walker-20
======================== ==================== ====================
Placed WNS (ps)          -33.1 (TNS -74)      +2.6 (TNS 0)
Repeaters on long wires                       794
Tree setup / hold (ps)   -36.7 / +0.2         -36.7 / +5.4
Hold cells at the tree                        371
SRAMs against the mean   (signoff) +47 ps     +7 to +25 ps (tree)
Global route overflow    710 (M5 533)         664 (M5 523)
After its repair (ps)    -84.1 (TNS -935)     -25.7 (TNS -127)
Detailed route           29 rounds, 4 left    20 rounds, 0 left (54 min)
Cells after the route    52,741               53,314 (8,360 um2)
======================== ==================== ====================

The route is clean for the first time since walker-16: 45,947 violations
after its first round, 1,778 after its fourth and 0 after its twentieth.
The global route's overflow did not move at port 1's SRAM corner (its
estimate does not see the stacks), but the detailed router found its way
there.

The worst path after the global route is ``pick_onehot`` into port 0's
descriptor SRAM address (-25.7 ps). After the route, the stock final
report (one extraction read for both corners) gives -104.8 ps on the same
path, where a BUFx2 from the placement's repair drives 32 fF of wire with
79.6 ps of wire delay and 285 ps of slew at its load; the register
tree's root net now carries the two tier buffers' wires (45.3 fF, 80.9 ps
of slew on the net at SS, in the stock final report): its driver took 38.5 ps
there, against 24.8 ps for 1.2 fF on walker-19's global route, ahead of every
ungated register, which the ungated balance then absorbs in the
registers' mean.

Signoff on the routed database
------------------------------

``signoff run signoff/cls_walker.toml -j 8`` on the routed database
(commit 33f78e4, whose pending list still held walker-19's rows), while the
ECO was set aside:

=============================== ================================ ================================
Item                            walker-19 (routed)               walker-20 (routed)
=============================== ================================ ================================
Setup at SS                     -79.8 ps, 283 endpoints,         -104.8 ps, 309 endpoints,
                                TNS -5.58 ns                     TNS -7.61 ns
Worst setup path                key register file read into      ``pick_onehot[0]`` into port 0's
                                ``hash_partial``                 descriptor SRAM ``addr_in[5]``
Hold at FF                      -2.4 ps, 1 endpoint              -4.2 ps, 3 endpoints
Slew pins over 0.32 ns at SS    148 (0.417 ns)                   141 (0.471 ns at ``place12559/A``)
Clock-pin slew at TT            131.9 ps on 38 pins              152.5 ps on 48 pins
                                                                 (``u_config.g_word[7].word[18]``)
Port skew at SS                 82.0 ps, 9 of 1,386              76.2 ps, 21 of 1,386
LVS                             3 shorts                         no shorts (fails only on the
                                                                 stale pending row)
Routing, ``rtl``                4 violations; ``rtl`` fails      clean; ``rtl`` passes (both fail
                                                                 only on stale pending rows)
IR drop (VDD, VSS)              0.50%, 0.46%                     0.48%, **1.49%** (limit 1.0%)
Cells, cell area                52,741                           53,314, 8,261.0 um2
Power (TT, workload)            97.6 mW                          97.8 mW
Function                                                         coverage 100% and 100%, mutants
                                                                 29 of 30 and 19 of 20
=============================== ================================ ================================

The run ended SIGNOFF FAIL: 19 groups passed; rtl, routing and lvs failed
only on walker-19's rows in the pending list, under which nothing fails any
more, and ir failed on a new miss. slack, clocks and electrical were open
on their rows, and the record open.

The VSS drop of 1.49% (10.4 mV) lies at ``sram_tier_clkbuf_0``, the north
tier's clock buffer (a BUFx16f), at 80.30, 173.34 um: in the top row of the
channel between ports 1 and 2, beside port 1's own SRAM clock buffer. The
tier buffer was placed at the centre of its three SRAM buffers, which lies
over port 1's SRAM, and legalization moved it to the nearest free site,
beside that SRAM's buffer at the core's north edge. walker-19, with no tier
buffer, read 0.46% on VSS. The tier buffer belongs lower, away from the
edge row and from the other strong buffers.

The register files' read into ``hash_partial``, walker-19's worst path,
no longer leads. The new worst path runs through a BUFx2 that the
placement's repair put on a long net: on the routed wire it drives 32 fF
with 79.6 ps of wire delay and 285 ps of slew at its load, where the
global route's estimate had read the whole path at -25.7 ps. The worst
slew pin is likewise a placement repeater's input. The repeaters that the
long-wire repair chose on the placement's wire model are too weak for the
routed wires, and the global route's repair did not see it (its slews lay
under the limit).

ECO
---

``make walker-eco`` (commit 33f78e4; the walker's ECO now reroutes only the
changed nets, as the bank's) on signoff's extraction of the routed
database:

=============================== ======================================
Pass                            walker-20
=============================== ======================================
Delay buffers out (ungated)     1 (-3.4 ps left)
Early port registers delayed    40 buffers
Late port registers             1 delay buffer bypassed
                                (``delaybuf_57_clk``: 95 port registers
                                beyond 30 ps before, 8 after)
Clock nets split                27 (pins over 62 ps at SS)
Slew repair                     73 misses, 49 buffers in 68 nets
Setup repair                    -120.2 to -19.1 ps on its own timing
                                (5 ps margin), 828 cells resized
Hold cells                      3
Cells added or changed          1,795 (662 added)
Nets routed again               4,066
=============================== ======================================

The late-register pass listed 94 more registers as left: it had measured
them before the first bypass, which took most of them inside the limit.

The incremental route read 89,786 violations at 90% of its first round
(walker-18's had stood at 1,000 after eight rounds with 2,406 nets,
walker-19's full reroute at 11,987 after eight) and then stopped on a pin
without an access point (DRT-1231, ``g_port[2].u_port.hash_sub[2]`` SE).
Its retry, with the nets of the cells around that pin, was stopped at the
end of the session, so walker-20 has no ECO database. The walker's own
route from a fresh global route converged from 45,947 to 0 in 20 rounds;
an ECO that routes from a fresh global route is the next thing to try.
