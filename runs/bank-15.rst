bank-15: timing ECO on the routed bank-14
=========================================

bank-15 is ``make bank-eco`` on bank-14's routed database
(``flow/scripts/eco_timing.tcl``). The stage now takes its parasitics from a
run of signoff's own extraction on the routed bank
(``signoff run signoff/cls_bank.toml --only parasitics``), which gave the
same SS and FF files as bank-14's whole signoff run, byte for byte apart
from the date line, so it no longer needs an earlier signoff run. It ran on
6 threads, the thread count pinned for the bank.

Repair
------

::

   [INFO RSZ-0094] Found 10 endpoints with setup violations.
       final |       0 |       8 |        1 |      0 |     0 |    +0.0% |   19.732 |  ...
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
       final |       0 |      67 |            0 |    +0.0% |   3.068 |   0.000 |  ...
   [INFO FLW-0982] 76 cells added or changed, 68 cells added, 863 cells around them, 1824 nets to route again.

On signoff's parasitics the repair closed setup at +19.7 ps and hold at
+3.1 ps, with 67 delay cells, one split buffer and 8 Vt swaps, as in the
earlier attempts.

Routing
-------

The incremental route stopped in its fourth round, as in every earlier
attempt, on a pin of a register that the ECO did not touch:

::

   [ERROR DRT-1231] Pin g_queue\[0\].u_queue.g_entry\[0\].entry\[127\]$_DFF_P_/D does not have access point
   [WARNING FLW-0985] Routing stopped on ... (DRT-1231): all 27699 routed nets lose their wires and are routed again.

The stage then took every signal wire away and routed the whole bank again
on the kept global-route guides. The router's violations went 12,394,
2,812, 2,159, 664, 627 and then stayed at 618 for the remaining 58 rounds:

::

   [ERROR FLW-0983] 618 routing violations left after the ECO (.../6_eco_drc.rpt).

The incremental attempt had also stood at 618 when it stopped, so the same
618 remain whichever nets are routed again. 433 are M1 and M2 spacing, 57
shorts (some of them clock nets of the ways' stage-5 gates against VDD), 68
end-of-line keep-outs and 33 rechecks. 339 of the 344 nets named in them
existed in bank-14, which bank-14's own router finished clean from the same
placement apart from the 68 new cells. The likely cause is therefore the
placement of the new cells, which the stage legalises with every other cell
held, rather than the routing itself. That was not checked, since this
run wrote no database; the stage now keeps a failed route as
``6_eco_failed.odb`` for that reading.

No ECO database exists, and the bank's figures stay bank-14's. The next
attempt reads the failed database against the new cells, or applies the
repair before global routing so that the stock route handles it.

Cause, found afterwards
-----------------------

The ECO was run again on bank-14's routed database in a scratch folder, on
4 threads, with the failed state read before routing. The new cells were
clean: all 76 on the site grid in their rows' orientation, no overlaps,
``check_placement`` clean, no filler left at legalisation, every net to
route again with guides, and every old pin with the same access points as
in bank-14. The 618 came from elsewhere:

* The 143 clock nets of the tree carry a non-default rule (double spacing,
  default width). When the router reloads their wires it checks every
  shape, the pin vias drawn at the default rule included, against the
  doubled spacing, so each clock trunk shows spacing errors against the
  supply rails. 390 of bank-15's 618 violations involve one of these nets,
  and 131 of the 143 appear. The same happens on the flow's small example
  design: routing its unchanged routed database again gives 4 M1 spacing
  violations, all on its clock root, and none with the rule cleared.
* The tear-up of clean nets around those errors is where DRT-1231 came
  from: the pin named was on a net the ECO never touched.
* The whole reroute never happened: the second ``detailed_route`` in the
  session continued from the router's memory of the stopped run, so it
  stood at 618 from its first round.
* The stage also wrote its database after its own extraction, which
  rewrites every wire and drops the router's patch shapes.

The stage now takes the wires off only the nets whose pins changed or
whose cells were added, moved or given another master (157 nets against
1,824), clears the non-default rule of the nets that keep their wires for
the route and restores it after, stops with ``6_eco_failed.odb`` on a
router error, and writes ``6_1_fill.odb`` before the extraction. On
bank-14 the route then went 369, 25, 21, 4, 4 and 0 violations in 16.5
minutes, and signoff's timing on its own extraction read setup +3.9 ps at
SS and hold +3.9 ps at FF (+31.2 ps at SS), with 36 of 36 slack items
passing. Only 119 of bank-14's 29,480 nets changed shape. That run wrote
its database after extraction (before the last change), so it is no
deliverable; the stage as committed has not yet run end to end on bank-14,
and its routing, DRC and LVS were not run.
