top-19: reset copies, scan chains after the regions, partition clock pins
=========================================================================

top-19 takes top-18's causes in turn, in the same die and on the same
tree-stage views of bank-16 and walker-16, 5 to 6 threads. Each step was
judged at placement, the tree or the global route before the next.

Core reset
----------

top-18's one core reset register drove the synchronous reset of every top
register, and its net crossed the walker three times on its way to the
south-west channel (-315.4 ps after placement). The RTL now keeps a copy of
the reset pipeline's second stage for each placement region
(``cls_top_reset``, ``REGIONS = 7``, kept apart in synthesis), and each
region takes its own copy (``flow/cls_top/regions.tcl``). The copies are
functionally equal, and the top bench, coverage and mutant scores of both
revisions are unchanged (16 of 16 runs, 98.9% of lines, 97.8% of branches,
28 of 30 and 19 of 20 mutants caught). Three nets now span both side
channels, against 79.

Scan chains
-----------

With the copies in, the worst congestion of top-18 (the east channel beside
the walker's south-east corner, vertical demand over the walker on M7) was
traced to the top's scan chains. They were stitched on the first global
placement, before the regions moved their flops, so consecutive flops of a
chain stood in different regions, and 270 of the nets spanning over 60 um of
height at the walker's east edge were chain links. Stitched after the
regions, the global route overflowed 206 times (top-19b) against 30,779:

::

   M2 0   M3 98   M4 0   M5 87   M6 0   M7 21      Total 206

That run's chains were stitched after the pin placer, which had left the
scan ports where it liked, and a chain ending in the north-east channel left
``scan_out[9]`` 310 um away with 1.6 ns of slew (-141.9 ps after the global
route). The regions are now applied to the first global placement, the
chains are stitched on it and run up their slab and back down, and the pin
placer follows, so each scan port stands by its chain's ends.

Region under the walker
-----------------------

The error counters and the configuration master were clamped into the
region under the walker where the placer had put them, which filled its
east corner: after legalization 90 counters and 49 configuration registers
stood in the east channel, and that run's global route overflowed 8,954
times there (top-19c). The region's members are now spread over all of it.
The rst_n pin's first gate of the hold term stood in the middle channel,
pulled by the key slice's hold multiplexers, and rst_n missed setup into the
slave's ready registers by 87.6 ps; it now stands at the pin.

Partition clock pins
--------------------

The tree builder drove bank 0's clock pin from a leaf across the walker in
every run. Moved to the same-side net with the nearest arrival at its
driver, the pin came 83 to 130 ps late, and the twelve nearest nets were
channel leaves at about 666 ps against the 363 ps wanted. Such a pin now
gets a chain of its own from the clock port, up the middle of its channel,
and every partition pin is then aligned one buffer at a time, each
legalized and timed before the next (one batch of four buffers had taken
the walker 148 ps later rather than 96):

::

   [INFO FLW-1015] u_bank0/clk: 12 nets tried, the earliest 666.3 ps against 363.0 ps wanted, so a chain from the port.
   [INFO FLW-1004] u_bank0: registers at 723.4 ps against the top's 729.0 ps after alignment.
   [INFO FLW-1004] u_bank1: registers at 726.6 ps against the top's 729.0 ps after alignment.
   [INFO FLW-1004] u_bank2: registers at 734.9 ps against the top's 729.0 ps after alignment.
   [INFO FLW-1004] u_bank3: registers at 736.1 ps against the top's 729.0 ps after alignment.
   [INFO FLW-1004] u_walker: registers at 724.4 ps against the top's 729.0 ps after alignment.

Figures
-------

========= ================================= ========== ========== ============== ========
Run       Change                            Placed WNS Tree WNS   Tree hold      Overflow
========= ================================= ========== ========== ============== ========
top-18    (before)                          -315.4     -426.0     +5.9           30,779
top-19b   reset copies, chains after GP     -33.9      0.0        +5.5           206
top-19c   chains on the first placement     -88.9      not run    not run        8,954
top-19h   region spread, rst_n gate, pins   -59.7      +0.2       +4.3           739
========= ================================= ========== ========== ============== ========

(ps at SS; the tree figures are the flow's after its repair, on estimated
parasitics.) top-19h's overflow lies in the side channels at the heights of
the banks' request pins, among the fan-out registers and the hold buffers
that the tree's repair put there. top-19 was not routed: the partitions'
routed views came in meanwhile, and top-20 takes them.
