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
bank-6     bank    3      189.22 x 102.06     placed                 4,051     50.1%  +100.1    0          -15.7    0        not run
bank-7     bank    3      189.22 x 102.06     placed        22,648   4,051     50.1%  +100.1    0          -15.7    0        not run
bank-8     bank    3      189.22 x 102.06     placed        22,648   4,051     50.1%  +100.1    0          -15.7    0        not run
bank-9     bank    4      189.22 x 102.06     placed        20,848   3,611     44.7%  +80.3     0          -14.5    0        not run
bank-10    bank    4      189.22 x 97.47      placed        20,773   3,608     49.9%  +129.1    0          -14.4    0        not run
walker-1   walker  1      147.10 x 183.33     repair cut                               -52.5     -33,739                     not run
========== ======= ====== =================== ============= ======== ========= ====== ========= ========== ======== ======== ===========

Records: ``first_synthesis.rst`` (cell counts), ``bank-1.rst`` (outline),
``bank-4.rst`` (scan enable), ``walker-1.rst`` and ``checks.rst`` (the flow's
own checks failing on bad inputs, and the supply fault of bank-6). bank-6
repeats bank-5 with a driving cell on the clock port and gave the same
figures. bank-7 adds the supply connection of cells that placement adds, and
bank-8 the dont-use list in the repair after detailed placement, which the
bank did not need. RTL 4 has a queue depth of 6, recorded in ``bank-10.rst``.
