Runs
====

Partition runs through placement. Timing is read at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 25 ps of setup
uncertainty, on ideal clocks before the tree, so hold is the figure before
any hold repair. Utilization is read at the specification's point. Overflow
is from a global route of the placed database. DRC has not been run at this
stage. Area is the placed standard-cell area with taps.

========== ======= ====== =================== ============= ======== ========= ====== ========= ========== ======== ======== ===========
Run        Level   RTL    Outline (um)        Stage reached Cells    Area um2  Util.  WNS ps    TNS ps     Hold ps  Overflow DRC
========== ======= ====== =================== ============= ======== ========= ====== ========= ========== ======== ======== ===========
bank-1     bank    1      200.23 x 110.16     placed        26,091   4,199     38.9%  +27.2     0          -15.7             not run
bank-2     bank    2      189.22 x 103.68     placed        21,805   3,958     47.2%  +101.8    0          -15.9             not run
bank-3     bank    3      189.22 x 101.25     placed        22,514   4,037     50.9%  +138.9    0          -16.3    0        not run
bank-4     bank    3      189.22 x 101.25     placed        22,665   4,052     51.1%  +136.1    0          -14.9    0        not run
bank-5     bank    3      189.22 x 102.06     placed                 4,051     50.1%  +100.1    0          -15.7    0        not run
walker-1   walker  1      147.10 x 183.33     repair cut                               -52.5     -33,739                     not run
========== ======= ====== =================== ============= ======== ========= ====== ========= ========== ======== ======== ===========

Records: ``first_synthesis.rst`` (cell counts), ``bank-1.rst`` (outline),
``bank-4.rst`` (scan enable), ``walker-1.rst`` and ``checks.rst`` (the flow's
own checks failing on bad inputs).
