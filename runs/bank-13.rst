bank-13: a 30 ps hold margin, stopped in detailed routing
=========================================================

bank-13 repeats bank-12's placement with a hold margin of 30 ps in place of
6, since bank-12 met the flow's margin and still missed hold by 25.4 ps at
FF in signoff (42 endpoints, request inputs into the queues' input
registers).

The tree stage repaired 9,189 hold endpoints with 2,074 buffers and ended
at -0.2 ps setup and +22.0 ps hold on placement parasitics. The repair
after the global route then found 807 hold endpoints and added 368 more
buffers, and setup fell to -294.7 ps (TNS -1.03 ns) on the global route's
parasitics:

::

   [INFO RSZ-0046] Found 807 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 368 hold buffers.
   [INFO FLW-0009] Clock clk slack -294.718

The worst path enters at ``cfg_data[25]``, where a delay cell
(HB4xp67) at the port drives 36 fF of wire to the configuration register
with a slew of 855 ps, 393 ps of cell delay. Nothing repairs slew after
the hold repair at global route, so the weak delay cells stay on long
input wires.

The cause lies in the tree. In bank-12's routed layout the leaf nets under
the queue entries' gates span up to 48 x 14 um from a BUFx12 at one end
(for example 12 sinks of ``g_queue[1].u_queue.g_entry[3]``), which gives the
210 ps clock-pin slew at TT in signoff and clocks those registers late
against the mean arrival that the input budgets count from. The run was
stopped in detailed routing, and bank-14 builds the tree with leaf clusters
of at most 16 sinks within 25 um.
