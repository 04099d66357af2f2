top-14: the top grid's M8 over the partitions
=============================================

top-14 is placed, built and routed on walker-15's clock-tree views and
bank-14's routed views, and signed off on walker-15's routed views (the
top's GDS merged after walker-15 was routed). Two changes, each from
top-13's signoff:

- The M8 straps now run over the partitions too, between each partition's
  M6 strap pairs, 2.0 um wide and joined to every M9 strap that they cross
  (``flow/cls_top/pdn.tcl``). In top-13 the current came down almost only
  on the M9 straps that carry a feed point and then ran sideways along the
  partitions' thin M6 pins, since over the partitions no layer joined the
  M9 straps. The offset of each partition's straps is read from its own M6
  pins, so the mirrored south banks get theirs too. The stacks from M9 to
  M6 are the same 39,563 vias as before, and no M7 shape was added.
- The func mode no longer checks setup from the scan inputs. scan_en is
  held low there, so no SI pin is selected, and two new items of the layout
  check show that every load behind a scan_in port is an SI pin or a
  partition's scan input and that every SE is driven from scan_en
  (``runs/checks.rst``). In top-13 these paths missed by up to 233 ps
  through the partitions' scan input arcs.

Drop analysis before the run
----------------------------

On top-13's floorplan, with OpenROAD's own drop analysis, the partitions'
powers (53.1 mW a bank, 97.9 mW the walker) and the feed points of the
signoff configuration, the top's standard cells not yet placed and so
left out:

========== ===================== =====================
Grid       VDD worst             VSS worst
========== ===================== =====================
top-13     49.1 mV, 7.01%        94.0 mV, 13.43%
top-14     38.7 mV, 5.53%        54.3 mV, 7.76%
========== ===================== =====================

With the same model the old grid read what signoff read for top-13
(7.03% and 13.45%). Most of what remains is the current along the
partitions' M6 pins to the point where signoff draws each partition's
power, the middle of the instance, and the single cut column of each stack.
Made nearly free of resistance in that model, M8 and M9 still left
3.25% and 4.13%, and M6 2.23% and 2.59%.

Flow
----

========================== ============ ============
Figure                     top-13       top-14
========================== ============ ============
Hold cells, tree           2,519        1,796
Tree setup (repair end)                 -149.0 ps
Global route overflow      1,054        890
Global route WNS                        -108.2 ps
Router violations (6th)    283          265
Flow's last setup / TNS    -199.1 ps    -63.3 ps / -1.89 ns
Flow's last hold                        -22.5 ps
========================== ============ ============

The worst path at global route runs from the key_valid port into the enable
of the key slice's output clock gate. The gate hangs on the macro branch of
the tree, about 290 ps ahead of the registers whose mean arrival the port
budget refers to, so the enable has 290 ps less than a register input.

Signoff of top-14
-----------------

top-14's whole signoff run (``build/so_top14``) read -83.4 ps setup at SS
(70 endpoints, TNS -1.66 ns), -29.4 ps hold at FF, 5.54% and 6.94% drop,
and 310 router markers, 147 of them M6 shorts of two clock nets with the
walker and VDD:

::

   Short/M6: VDD and clknet_3_3_1_clk_regs at 204.609 156.432 um
   macros: lef/cls_walker: 12 differences from the LEF that the layout was
   made with: the obstructions on LVTN, ...

Both nets (``clknet_3_3_1_clk_regs`` and ``delaynet_30_clk``) have sinks in
the channels on both sides of the walker, so they must cross it on M7, and
the router, stopped after six rounds, left them on M6 across the walker at
y = 156.4 um. The LEF item is the walker's clock-tree view, which differs
from its routed view in the obstructions. The scan input crossings also
failed: with the setup check from the scan inputs taken away, signoff takes
them as asynchronous, and one of them reached an aclk register's SI pin
unbounded.

top-15
------

top-15 repeats top-14 from synthesis on walker-15's and bank-14's routed
views, with the false path narrowed to the partitions' scan inputs and a
``static`` crossing entry for them in func mode. The whole run took 23
minutes on 8 threads to GDS.

========================== ============ ============
Figure                     top-14       top-15
========================== ============ ============
Hold cells, tree           1,796        1,889
Global route overflow      890          897
Router violations (6th)    265          260
Signoff setup at SS        -83.4 ps     -124.0 ps
Signoff TNS at SS          -1.66 ns     -0.93 ns
Signoff hold, worst        -29.4 ps FF  -14.2 ps FF
Router markers (signoff)   310          305
IR drop VDD / VSS          5.54 / 6.94% 5.85 / 7.84%
========================== ============ ============

The same two clock nets still cross the walker on M6 (143 of the 305
router markers), since the router stops after six rounds. The worst setup
path still runs from key_valid into a clock gate enable of the key slice. Flat timing
on the routed netlists of top-15, walker-15 and bank-14
(``scripts/flat_timing.sh``):

====== ====== ========== ==========
Mode   Corner Setup ps   Hold ps
====== ====== ========== ==========
func   SS     -174.3     -65.1
func   FF     +118.4     -28.7
shift  SS     +6,803.8   -35.4
shift  FF     +7,079.3   -16.3
====== ====== ========== ==========

The worst flat setup paths are the configuration writes from the top's
``u_config.cfg_data`` into the banks' staging registers, which the top's
own run times only against the banks' views, and the worst hold path runs
from ``scan_in[0]`` into the SI pin of the AXI slave's ``word[6]``. In
shift mode the flat script reads the lowest and mean register arrivals as
-inf, so its per-level arrival table is unusable there; the slack figures
are not affected.
