bank-21 and bank-21f: both banks rebuilt by make from an empty build folder
===========================================================================

bank-21 is ``make bank-eco`` and bank-21f ``make REVISION=final bank-eco``
from an empty build folder at commit 441496c, 6 threads each, side by
side, on a machine whose build folder had been lost. The banks' inputs are
those of bank-19 and bank-20f. bank-19 and bank-20f were not clean builds:
each was an earlier routed database with the ECO run again, so these runs
are the first banks of both revisions to come from the committed files by
make alone. They then ran ``make signoff-bank`` (and with
``REVISION=final``), 4 threads each, at commit dcd3214.

=============================== ====================== ======================
Item (signoff)                  bank-21                bank-21f
=============================== ====================== ======================
Verdict                         SIGNOFF PASS cls_bank, SIGNOFF PASS
                                28 passed              cls_bank_final, 28
                                                       passed
Setup at SS                     +13.8 ps (bank-19:     +25.0 ps (bank-20f:
                                +3.5)                  +23.5)
Hold at FF                      +9.8 ps (+10.0)        +7.6 ps (+7.6)
Port skew                       31.3 ps                34.8 ps
Clock-pin slew at TT            50.6 ps                55.7 ps
IR drop                         0.83%                  0.59%
Power                           52.9 mW                53.0 mW
Cell area                       4,561.8 um2            4,910.9 um2
=============================== ====================== ======================

The record group passed in both runs against ``runs/signoff.csv``. The
project's layout check (28 of 28) and scan flush pass in both (23 chains of
266 to 267 flops, and of 291 to 292 in the final bank); the clock report
fails on its register spread item, as in every bank run. These databases
are the banks' final views from here on.
