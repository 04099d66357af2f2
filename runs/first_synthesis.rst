First synthesis of the partitions
=================================

Both partitions were synthesized at the slow corner (WC Liberty, LVT first,
RVT and SLVT allowed, no adder map, ``-noabc`` ahead of the final mapping) as
soon as their RTL passed ``verilator --lint-only``. Counts are from Yosys's
``synth_stat.txt`` and include the SRAMs. Area is Liberty area.

================== ============ ============ ================
Figure             Bank         Walker       Walker estimate
================== ============ ============ ================
Cells              22,635       68,001       20,000
Flops              7,012        10,214       9,000
Clock gates        73           412
Buffers            762          7,509
Cell area          3,542 um2    8,828 um2    4,175 um2
SRAM area          8,948 um2    5,930 um2    6,775 um2
SLVT share         13.1%        24.6%
================== ============ ============ ================

The bank came in near its estimate of 22,000 cells and 7,800 flops. Its RTL
was still changing, and the third netlist that we placed has 18,798 cells and
7,032 flops.

The walker is 3.4 times its estimate in cells and twice in cell area. Most of
the excess is logic rather than flops: the slot array holds 6,272 flops, and
each issue port selects the best rule IDs of three later subtables from the
64-entry table with AND-OR trees (three 64-way selects of 16 bits a port).
ABC left 7,509 buffers, which the placer removes and rebuilds.

Two findings from the walker netlist went to the RTL:

* Only six of the nine ``fakeregfile_64x64`` are left. The read data of each
  port's ``u_key_tag`` drives nothing (``word_out``), so synthesis removes the
  macro.
* ``WALKER_CHAINS`` is 32, and 10,214 flops need at least 35 chains of 300.
  With one or two spares it should be 36 or 37. ``BANK_CHAINS`` at 28 gives
  chains of 252 flops and can stay.
