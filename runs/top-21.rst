top-21: the spread bank pins at the top, on the partitions' tree views
=====================================================================

top-21 is an early top of the near-2:1 die on the new pin plan: the bank's
pins at an even pitch over 62 um of its edge (``runs/bank-18.rst``) and the
walker's copies of them (walker-19). It was built on abstracts of the two
partitions' tree databases (``4_cts.odb``, estimated parasitics, one Liberty
corner a session), in a build folder of its own, to judge the channels
before the partitions finish routing. Its timing is therefore not the
routed partitions', and the record is about congestion and the tree. 6
threads.

Tree
----

The first tree stage stopped on ``No clock arrival at u_bank1/clk``. The
step that moves a clock load off a net across the walker had moved
``wire1232``, a long-wire buffer that the tree builder put on a level-1 net,
onto its own output net, which closed a loop in front of bank 1's clock.
The step now never takes a net below the load's own buffer. Run again, it
moved the same buffer onto a leaf net 347 ps later than its own arrival, and
the fan-out registers of the east channel behind it missed hold by up to
412 ps: after hold repair the design held 4,877 hold cells, 3,853 of them in
the east channel, and the global route overflowed 44,778 times (30,563 on
M3), all within the east channel.

A buffer whose side of the walker offers no net within 30 ps of its own
arrival now gets a chain of its own from the clock port, as the partition
clock pins do (``FLW-1031``):

::

   [INFO FLW-1031] wire1232/A: nearest arrival on its side 347.0 ps off, so a chain from the port.
   [INFO FLW-1013] u_bank3: 4 buffers, registers at 805.2 ps.

============================ ============== ============== ==============
Stage                        top-20         top-21 (first) top-21
============================ ============== ============== ==============
Placed WNS (ps)              -61.7          -49.6          -49.6
Tree setup / hold (ps)       -14.2 / -0.1   -110.3 / -177.7 -19.5 / +4.1
Hold cells after the tree    1,779          4,877          2,646
Global route overflow        685            44,778         0
After its repair (ps)        -5.9           stopped        -20.8
============================ ============== ============== ==============

top-20 ran on the routed views of bank-16 and walker-17 with the earlier
pins; the two are not alike in their views, so only the congestion figures
compare. With the bank's request pins spread, the global route of the
channels beside the walker has no overflow, where top-20 had 685 and its
router left 211 violations at bank 3's request pins.

The detailed router then finished clean in 7 rounds and 11.5 minutes,
where top-20 took 24 rounds and 2 h 29 min and left 241 violations:

::

   violations by round: 10346 1066 892 7 1 1 0

Not run
-------

The finish stage and signoff were not run on top-21, since its partition
views are the tree stage's.
