=============================================
E7 The dark-halo ECO on R31's final database
=============================================

``make eco eco-gds handoff-eco`` in the main checkout at 98a9005 (the
electrical stage with its hold step) with the abstract header of 3458df5, on R31's
final database: patched tree, synthesis of the patched RTL (the same
netlist as before, rerun by its stamp since ``flow/settings.tcl`` changed),
the ECO stages (``flow/eco.tcl``, then the electrical stage after the ECO's
antenna rounds, then ``flow/eco_finish.tcl``) on four threads, GDS and
views, from 08:12 to 08:35. The views were committed (36ceafa) before the
sign-off runs.

From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                    68
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          68  (limit 200)
   added gates                              60
   added antenna diodes                      4
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   new nets                                 64
   existing nets rerouted                   89
   gates copied                             42
   nets routed                             100
   drain region density 39.2% before, 39.3% after

Against E6 the ECO adds four antenna diodes, which the ECO's antenna round
put on its new routes, and reroutes 89 existing nets (E6: 64). The drain
region is a little denser than R30's (39.2% against 38.4%), since the core
margins took two rows from the die. Fillers are taken out before the new
cells are placed and put back after routing, and are not counted in the
limit: 100 differ from the base revision by name or place on the removed
side and 65 on the placed side.

The electrical stage, new in the ECO flow, ran on the ECO's routed
database (``build/eco/electrical/electrical_stage.rpt``)::

   pins repaired or within the margin before  0
   hold endpoints within the margin before    0
   hold delay cells                           0
   cells resized or added                     0

With nothing to repair it writes the routed database unchanged.

Slack, the stage's own extraction, both corners: met before (20,590 setup
endpoints) and after (20,594). The changed and new registers' worst setup
slack after the ECO is 2.064 ns (``g_path[1].select_gain[4]``), and their
worst hold slack 0.282 ns (``g_path[0].select_gain[0]``).

Clock leaves and scan chains (review findings FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_3 of path 0's tree, 7 sinks before, 29.0 um from their centre
   g_path[1].group_halve  clknet_4_6__leaf of path 1's tree, 4 sinks before, 74.5 um from their centre
   g_path[0].group_halve  chain 7, after group_detail[7], before reject_stage[0]
   g_path[1].group_halve  chain 7, after product_detail_high[0], before lookup_segment[18]

Pictures: ``runs/e07_drain_before.png`` (R31) and
``runs/e07_drain_after.png`` (E7, the ECO's cells in black), drawn by
``make image-eco``.

Sign-off
========

In the same ``make signoff`` as R31 (R31's record), ``make eco-signoff``
ran the ECO revision's scan test, ``make eco-cones``, the outline check and
``signoff run signoff/kwdr_eco.toml --record -j 6``::

   SIGNOFF OPEN kwdr_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

Setup +0.214 ns, hold +0.024 ns, clk port skew 0.207 ns (slow), IR drop
0.95% (VDD), DRC 3 of 3 (2,590 s), LVS 12 of 12, ``frozen`` passes,
``eco_cells`` 64 (sign-off's count: 64 added, 3 removed, 0 moved, 0
resized; the ECO report's 68 also counts its four antenna diodes), cell
area 1,265,967 um2. ``make eco-cones``: no cone of the ECO netlist differs
from R31's outside the changed and new registers.

The ``rtl`` check fails with the same counts and the same first register as
on E5 and E6::

   fail registers: 525 of 9178 registers' next states differ from the RTL: u_input.control_word[0], ...
   fail macros: 316 of 4256 macro inputs differ from the RTL: u_filter.u_ibuf.g_buffer[3].u_sram.u_macro/A_ADDR[8], ...
   note: 393 registers of the RTL have no partner: u_drain.g_path[0].u_path.select_detail[0], ...
   note: 48 registers of the final netlist have no partner: u_input.g_log2[0].u_log2.table_base[0], ...

It stays open under the pending row ``kwdr_eco:rtl``, marked ``tool:``, on
the evidence of records E7a to E7c.

Release runs and the fresh clone
================================

At e76443c (views, pending row and ``runs/signoff.csv`` of the runs above),
``signoff run signoff/kwdr.toml --release -j 3`` and ``signoff run
signoff/kwdr_eco.toml --release -j 3`` ran side by side, each in its own
output folder, from 10:10::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL kwdr_eco (not signed off): 31 passed; failed: rtl; not applicable: levels, faults

The ECO revision fails only on the pending ``rtl`` row, which does not hold
under ``--release``. Both runs note that the kit's extra DRC rules were not
run for a release of over 10,000 cells.

``git clone`` of the main checkout at 36ceafa into a new folder, whose
``build/`` started empty, and ``make signoff`` there from 08:37 to 11:09::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl; not applicable: lock, levels, faults, record

``rebuilt`` passed 3 of 3 on each revision, the own checks of both passed
(``make eco-cones`` among them), and the clone's ``runs/signoff.csv`` is
equal to the main checkout's. ``lock`` has nothing to compare in a clone
without locked copies beside it; it passes in the main checkout.


