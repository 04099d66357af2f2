bank-10: queue depth 6, outline cut to 50%, global route
========================================================

The package set ``QUEUE_DEPTH`` to 6 and ``BANK_CHAINS`` to 23. The bank
netlist fell to 16,986 cells and 6,129 flops, and bank-9, placed in the
outline sized for depth 8, read 44.7%:

::

   FAIL utilization 44.7% (3611 um2 of cells over 8085 um2 of rows), target 50.0%

The macro row fixes the width, so the strip along the south edge was cut from
13.9 to 9.3 um, 4.59 um off the height. bank-10 reads 49.9% and passes all 45
items of the floorplan check, all the CI report checks and signoff's early
run (``SIGNOFF PARTIAL``, lock, placement, exceptions, constrained and sdc).

============== ================= =================
Figure         bank-9            bank-10
============== ================= =================
Outline        189.22 x 102.06   189.22 x 97.47
Rows           8,085 um2         7,231 um2
Cell area      3,611 um2         3,608 um2
Utilization    44.7%             49.9%
WNS            +80.3 ps          +129.1 ps
TNS            0                 0
Hold (ideal)   -14.5 ps          -14.4 ps
============== ================= =================

The worst setup path runs from the configuration grant (``u_config.pending``)
to the row SRAMs' enables and addresses, the one-cycle grant of the
specification. Chains are 266 to 267 flops long.

Global route of the placed bank (R4)
------------------------------------

A global route of the placed database, M2 to M6, clock M4 to M6, with the
stock 0.25 adjustment, ends without overflow. The router needed 9 extra
passes to clear the first overflow, against 3 to 4 in the taller outlines,
so the south strip is now the bank's tightest place.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              224958         75790           33.69%             0 /  0 /  0
   M3              317719        108163           34.04%             0 /  0 /  0
   M4              245464         57806           23.55%             0 /  0 /  0
   M5              332892         28706            8.62%             0 /  0 /  0
   M6              298442         94291           31.59%             0 /  0 /  0
   Total          1419475        364756           25.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 251120 um

M5 carries under 9% of its tracks. The ways' ECC and compare sit in the
channels beside their SRAMs, and only hits and rule IDs cross to the pick,
so the 768-bit row never crosses the bank, which was the concern of R4. The
clock tree is not built yet, and detailed routing is still to come.
