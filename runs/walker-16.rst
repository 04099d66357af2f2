walker-16: the walker of the near-2:1 die
=========================================

walker-16 places, builds and routes the frozen walker (RTL 6) in its
unchanged outline, 133.00 x 174.69 um, with its bank-facing pins at the
heights of bank-16's pins (``flow/cls_walker/bank_pins.txt``) and the
walker centred on the middle channel, on 8 threads. The stages after
placement also carry the scan enable's buffering, leaf clusters of at most
12 registers within 20 um, and the SRAM clock step of bank-16
(``runs/bank-16.rst``).

========================== ============= =============
Figure                     walker-15     walker-16
========================== ============= =============
Utilization, placed        52.9%         52.9%
Placed WNS at SS           +27.8 ps      +9.6 ps
Tree stage WNS at SS       +0.02 ps      -44.0 ps
Global route overflow      461           502
Global route stage WNS     -22.7 ps      -74.4 ps
========================== ============= =============

The tree
--------

The SRAM clock step moved every one of the 21 SRAM clock buffers up to the
root of the free register tree (``clknet_0_clk_regs`` and ``clk_regs``),
since only there did they come near the registers' mean arrival as it
stood before the moves. The 21 long branches from the root then slowed the
free registers behind it. On the tree databases, with placement
parasitics, the project's clock report reads:

=========== ======================= =======================
At SS       walker-15               walker-16
=========== ======================= =======================
Registers   342.0 to 437.3 ps (95)  325.4 to 513.8 ps (188)
SRAMs       401.8 to 481.1 ps       378.7 to 481.3 ps
Mean        390.3 / 418.0 ps        368.0 / 422.2 ps
=========== ======================= =======================

The clock gates' enables are launched by free registers, which now come up
to 80 ps later against gates clocked as before (the tree stage's report:
487 ps at the reset register against 181 ps at a port's hash gate, against
405.7 and 186.2 in walker-15), so the slot gates' enables lead the
walker's setup misses, and hold repair at FF put delay cells on the
register files' write data that cost up to 203 ps at SS. The step helps
where the SRAMs start late (bank-16) and hurts where it climbs to the root;
the next walker run should stop it below the root, or measure the
registers' mean after each move.

Routing
-------

The detailed route went 38,049, 10,489, 9,465, 853, 342, 145 and 113
violations in its first rounds (walker-15: 43,084, 12,454, 10,929, 1,175,
458, 251, 199), reached 1 in its 31st round and stayed there. Its later
rounds took up to 17 minutes each on the shared machine, so it was stopped
after 48 rounds, before it wrote a database, to leave the session time for
the bank's signoff and the records. walker-16 therefore has no routed
database and no signoff run, and the top has no routed walker view in the
new die.
