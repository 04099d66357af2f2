walker-18: the register-file grid, slew limit and port skew
===========================================================

walker-18 reruns the walker from its floorplan with the register-file power
grid (M5 straps every 1.08 um over the nine 64x64 register files and a
second strap pair in each of their channels, ``flow/FLOORPLAN.rst``), the
data slew limit of 0.32 ns in the SDC and the port skew pass after the
tree. Its netlist, outline and pins are walker-17's. 6 threads, run with
the flow's stages directly in a build folder of its own while walker-17
finished.

Grid
----

walker-15's signoff read 2.34% (VDD) and 2.51% (VSS) against the walker's
1.0%, at the key row's register files, each met by one M5 strap of a net.
Our own analysis, built like signoff's on walker-15's routed database,
read:

================================ ============ ============
Case                             VDD          VSS
================================ ============ ============
One feed point a crossing        2.34%        2.51%
One feed point a stack column    1.91%        1.96%
With the register-file straps    1.19%        0.89%
And the second channel pair      0.48%        0.89%
================================ ============ ============

With one point at the middle of each crossing, about two fifths of the
crossings met no node of the solver's M6 grid and fed nothing; the feed
points are now the stack columns themselves (``make partition-feeds``).
The VSS figure left is a descriptor SRAM's clock buffer in the top row,
4.3 um from the nearest VSS M6 strap.

Stages
------

======================== ============ ============
Stage                    walker-17    walker-18
======================== ============ ============
Placed WNS (ps)          +9.6         0.0, TNS 0
Tree setup (ps)          -0.96        -30.1 (TNS -1,310)
Tree hold (ps)           -6.1         -28.3
Port skew buffers        none         89 (640 early, 331 late)
Global route overflow    544          455 (M5 342)
After its repair (ps)    -0.77        -65.1
Detailed route           30 rounds    30 rounds, 55.7 min
Router violations left   1            1
Final setup (ps)         -49.4        -63.2 (TNS -4.2 ns)
======================== ============ ============

The worst path after the global route and after routing is an SRAM read:
``g_port[2].u_port.u_key_high.u_macro`` and ``g_port[1].u_port.u_key_low``
into ``hash_partial``. The register file's clock buffer hangs on a level-2
net of the tree with 218 ps of slew at its input and arrives at 459 ps,
while the hash registers behind their port's clock gate are clocked at
319 ps, and the read data takes a 141 ps wire to its first gate. The SRAM
clock step would bring the SRAMs to the registers' mean, but it loaded the
tree's root in walker-16, so it stays off.

The router's last violation is a M3 spacing between a signal net and a VDD
strap at (90.6, 157.9) um.

ECO
-----

The ECO stage ran on signoff's parasitics of the routed database. It found
85 port registers more than 15 ps early on 10 leaf nets and gave them 11
buffers, repaired 31 slew nets with 18 buffers, and its setup repair took
the walker from -63.2 ps to +5.0 ps (674 cells resized, 14 buffers); hold
stayed at one endpoint short after a delay cell was added. It then routed
2,406 nets again, the router's last violation among them, and the router
came down from 37,770 violations to 1,000 by its fifth round and stayed
there for three more, at up to ten minutes a round, so the stage was
stopped. walker-18 therefore has no ECO database.

Signoff
-------

The whole signoff run was made on the routed database before its ECO:

::

   FAIL  slack        setup/func/SS: -0.063167 ns, u_key_low.u_macro/rdata_out[33] to hash_partial[15]; 231 of 19664 endpoints
                      hold/func/FF: -0.019439 ns, u_intake.window_key[3][102] to u_key_tag.u_macro/wdata_in[25]; 6 endpoints
                      output_setup/func/SS: -0.005856 ns, request_inverted[81] to scan_out[14]; 1 endpoint
   OPEN  electrical   slew/func/SS: 150 pins over; worst output1399/A 0.5295 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.074458 ns, credit_return[2] at 0.4335, mean 0.3591; 121 of 1386
                      slew/func/TT: 181.46 ps (at most 60), g_port[2].u_port.pick_onehot[17]; 88 of 8962 pins over
   PASS  lvs, equiv, power, placement, grid, structure, design, crossings, parasitics, corners, macros, sdc

The IR group read 0.48% on VDD and 0.86% on VSS against the walker's 1.0%,
fed at its 5,408 stack-column points a rail, as our own analysis had
predicted (0.48% and 0.89%); the worst VSS point is the descriptor SRAM
clock buffer in the top row. walker-15 read 2.34% and 2.51%.

Against walker-15 the slew, port skew and clock-pin slew items are worse.
The port skew pass delayed 640 port registers that the tree stage's
estimate read early, and after routing 121 port registers stand more than
41.65 ps from the mean, the worst late. The clock-pin slew (88 pins up to
181.5 ps, against 79 up to 113.5 ps) was not traced this session. The slew
and setup misses are what the ECO repairs; it needs to route clean.
