walker-1: first placement of the walker
=======================================

The first walker netlist (68,001 cells, 10,214 flops) was placed in an
outline sized for 53% from its synthesized area (147.10 x 183.33 um), with
the three port bands of SRAMs in a column at the middle.

Two things were found before timing:

* The chains could not be kept to 300 flops: ``WALKER_CHAINS`` is 32 and the
  stitch step reported ``10214 flops in 32 chains give 320 flops a chain,
  over 300``. The step now warns instead of stopping, so placement goes on,
  and the floorplan check fails on the length.
* Only six register files were placed. The three ``u_key_tag`` macros had
  been removed by synthesis because their read data drove nothing.

Setup repair after detailed placement started from 858 failing endpoints:

::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... | -297.403 |   -57271.5 |   -35204.7 |    858 | g_port\[2\].u_port.u_desc.u_macro/addr_in[1]
     10*| ... | -235.345 |   -54288.3 |   -34734.8 |    858 | g_port\[2\].u_port.read_lookup\[0\]\[33\]$_DFF_P_/D
   2720*| ... |  -52.458 |   -33723.6 |   -13937.4 |    858 | g_slot\[58\].u_slot.state\[2\]$_D

The worst paths ended at the descriptor SRAM address of each port, at the
best rule ID selects (``read_lookup``) and at the slot state. We stopped the
run after 2,720 repair iterations because the walker RTL had changed (53,600
cells, 8,673 flops, nine register files, one copy of the request data for
each bank). Nothing of this run was kept but the paths, which went to the
RTL.
