walker-17: the walker without the SRAM clock step
=================================================

walker-17 reruns walker-16 from its placement with the SRAM clock step off
(``CLS_SRAM_CLOCK_STEP = 0``): in walker-16 the step had moved all 21 SRAM
buffers to the root of the register tree and spread the registers over
188 ps. Each SRAM buffer stays on the net that feeds its nearest leaf, as
in walker-15. The detailed router now stops after round 30, since
walker-16 held one short from round 43 to round 48, some rounds taking
15 minutes, and the ECO stage routes again the nets of what is left. 8
threads.

========================= ============ ============
Stage                     walker-16    walker-17
========================= ============ ============
Tree, setup (ps)          -44.0        -0.96
Tree, TNS (ps)            -1,661       -1.1
Tree, hold (ps)           -21.6        -6.1
Global route overflow     502          544
After its repair (ps)     -74.4        -0.77
Detailed route            stopped      30 rounds, 38.9 min
Router violations left    1            1
Final setup (ps)                       -49.4
========================= ============ ============

(Flow figures at SS on its own estimates and extraction; the tree's hold
is against the 6 ps margin.) The router's violations fell from 38,429 in
the first round to 4 by round 14 and to 1 by round 17, and that one stayed:
a short on M3 between the net ``g_port[1].u_port.desc[3]`` and the
obstruction of port 1's descriptor SRAM, at x = 77.6 um, y = 126.8 to
127.0 um. walker-16's last violation, ``desc[7]``, stood 0.4 um from it, so
the pin access at that macro edge is the cause, not the route.

The final setup miss is the path from ``g_port[1].u_port.pick_onehot[13]``
into the descriptor SRAM's address, as in walker-15 (-59.3 ps at signoff):
the one-hot select fans out to 47 loads behind two placement buffers with
125 to 212 ps of slew, and the address net carries a hold buffer for the
SRAM's 50 ps of address hold.

ECO
---

The ECO stage ran on signoff's parasitics. Its repair made setup +5.0 ps
(591 cells resized) and left hold at -6.3 ps at the descriptor SRAM's
address after seven hold buffers, then put a delay cell on each of the six
endpoints left. It routed 1,791 nets again, the short's net among them; the
router came down to one violation by its fifth round and held it for 24
more, and the stage was stopped there. So walker-17 has no ECO database,
and no signoff run was made on it.

Its routed database served as the walker's view for top-20
(``runs/top-20.rst``). walker-18 adds the grid, port skew and slew changes
of the partitions (``runs/walker-18.rst``).
