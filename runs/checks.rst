Own flow checks seen failing
============================

Floorplan and scan check
------------------------

``scripts/check_floorplan_faults.sh cls_bank`` plants each fault of
``tests/cases/floorplan_faults.tcl`` in a copy of the placed bank and runs
``scripts/check_floorplan.sh`` on it. On the clean bank-7 database the check
passes all 45 items. Every planted fault failed it:

======================= ===============================================================
Fault                   Failing item
======================= ===============================================================
``macro_orientation``   ``g_row[0].u_sram.u_macro is MY in facing pairs (R0)``
``pin_side``            ``644 pins on their sides (1 off: rst_n (left at 50.6 um))``
``pin_layer``           ``pins on their layers (1 off: rst_n (M7))``
``broken_chain``        ``each chain runs from scan_in[i] to scan_out[i]``
``joined_chains``       ``each chain runs from scan_in[i] to scan_out[i]``
``halo``                ``no cell inside a 2.0 um macro halo (1 found)``
``utilization``         ``utilization 67.8% ... target 50.0%``
======================= ===============================================================

On the walker (walker-5) the same seven faults failed it too, the
orientation fault as ``port 0 descriptor SRAM faces its key store``.

The same check failed for real several times: on bank-2 at 47.2%
utilization, on bank-4 at 51.1% and on bank-9 at 44.7%, outside the
one-point tolerance, on walker-2 at 57.1% with 78 SLVT scan flops, and on
walker-4 with 355 pins off their bands after the bank became lower. Each
time the outline, the flow or the pin plan was corrected.

CI report checks
----------------

``scripts/ci_place_checks.tcl`` found a real fault on its first run, on the
bank-6 database:

::

   unconnected supply pin place2605/VDD
   unconnected supply pin place2605/VSS
   ...
   supply pins without a net: 3472

The 1,736 buffers and resized cells added by placement and timing repair had
no supply connection, because the flow connects supplies only when it builds
the grid. The setup repair step now ends with ``global_connect``, and the
check passes on bank-7.

``scripts/ci_place_checks_faults.sh`` repeats the report checks on bad
inputs and each fails its item:

===================================== =====================================================
Input                                 Failing item
===================================== =====================================================
``tests/cases/cls_bank.bad.sdc``      ``every SDC name of cls_bank matches an object``
                                      (``STA-0366 port 'req_spare' not found``)
``tests/cases/cls_bank.bad.sdc``      ``cls_bank has no unconstrained endpoint``
                                      (86 endpoints without the response budgets)
``macro_overlap`` planted             ``every cls_bank macro is legal``
``supply_open`` planted               ``every cls_bank supply pin is connected to the grid``
===================================== =====================================================

Both fault scripts run in CI after the clean checks, so a check that stops
seeing its fault fails CI too.

Layout check
------------

``scripts/check_layout_faults.sh cls_bank`` plants each fault in a copy of
the routed bank (bank-14) and runs ``scripts/check_layout.sh`` on it. On the
clean database the check passes all 28 items, and each planted fault failed
its item:

================= ==========================================================================================
Fault             Failing item
================= ==========================================================================================
``slvt_cap``      ``SLVT 36.0% of 28581 cells by count, at most 35%``
``slvt_area``     ``SLVT 36.0% of 4719 um2 of cells by area, at most 35%``
``slvt_flop``     ``no SLVT flop or clock gate (1: g_queue[0].u_queue.count[0]...)``
``slvt_clock``    ``no SLVT cell among 1409 clock network cells (1: delaybuf_24_clk)``
``chain_cut``     ``each chain runs from scan_in[i] to scan_out[i] (scan_in[12] ends ... after 234 flops)``
``chain_long``    ``chains of 0 to 1065 flops, at most 300``
``chain_clock``   ``each chain on one clock (chain 12 on clk and scan_en)``
``macro_flip``    ``g_row[0].u_sram.u_macro is MY in facing pairs (R0)``
``pin_side``      ``634 pins on their sides (1 off: rst_n (left at 48.7 um))``
``scan_leak``     ``scan_in ports reach only SI pins and partition scan inputs (1 other loads: ... /D)``
``enable_stray``  ``every scan flop's SE is driven from scan_en through buffers (1 not: ...)``
``high_layer``    ``no signal wire above M6 (2: _00000_ (M7))``
================= ==========================================================================================

The two scan isolation items (``scan_leak`` and ``enable_stray``) are the
proof behind the top's func-mode false path from its scan inputs: with
scan_en held low no SI pin is selected, and nothing else loads a scan input.
On the routed top-13, ``scripts/check_layout_faults.sh cls_top`` plants the
same faults, less ``high_layer``, and two of the top's own: an M7 wire on a
reserved track (``no signal wire or via on a reserved M7 track``, 2
offending) and the bank u_bank0 moved up by 1 um (``channel u_bank2-u_bank0
12.736 um, in (0, 12.0]``). All 13 failed their items, the clean top passing
36 of 36. The first top run missed two: the SLVT area plant tried to swap a
channel crossing buffer, which is kept from change (ODB-0368), and the clock
plant moved a flop onto aclk that was already on an aclk chain. Both plants
now skip such cells and move the flop's clock pin onto scan_en.

The top's layout check has an item for clock nets beside the walker: no
clock net may have pins in both channels beside it over the height that it
spans, since over the walker only the vertical M7 is free. On the routed
top-15 it fails with 3 nets (``clknet_3_2_1_clk_regs``,
``clknet_3_3_1_clk_regs`` and ``delaynet_30_clk``), the nets whose M6
shorts across the walker signoff had found. It passes on top-16 and top-17,
and ``scripts/check_layout_faults.sh cls_top`` plants the fault
``clock_across`` (a register of the west channel moved onto a clock net of
the east channel), which fails it. On top-16 all 14 plants failed their
items.


The walker's fourth and fifth ECO passes (``flow/scripts/eco_vt.tcl``,
``flow/scripts/eco_moves.tcl``) check their lists and their results. Each
list check was run once on a bad list, on walker-29's database with
signoff's extraction of it, in a scratch build folder, and stopped the
pass with its message and nothing written:

=================================================== ==========================================================
Bad list entry                                      Stop
=================================================== ==========================================================
``no_such_cell BUFx2_ASAP7_75t_SL`` (Vt list)       FLW 1106, names no single cell
``output2963 BUFx4_ASAP7_75t_SL`` (Vt list)         FLW 1106, no Vt variant of the cell's BUFx2
``clkbuf_leaf_18_clk BUFx8_ASAP7_75t_SL`` (Vt list) FLW 1099, a clock network cell would be SLVT
``connect no_such_cell CLK clock_slew_net_93``      FLW 1110, names no single cell or net
``swap output2963 BUFx4_ASAP7_75t_SL`` (moves)      FLW 1110, no move
=================================================== ==========================================================

The fifth pass's timing checks stopped its real first starts: FLW 1111
(hold -0.8 ps at FF after two clock net splits) and FLW 1117 (setup read
with the SDC before the extraction; ``runs/walker-30.rst``). The checks
that every net keeps its wires (FLW 1105) and that only Vt changed (FLW
1092, 1093) were seen to stop the earlier form of the Vt pass
(``runs/walker-29.rst``). The router checks of the fifth pass (FLW 1112,
1113) have not been seen to fail on a planted fault; FLW 1112 stopped its
first two real attempts on pins without an access point.
