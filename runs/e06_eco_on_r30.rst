=============================================
E6 The dark-halo ECO on R30's final database
=============================================

``make handoff-eco`` in the main checkout at ba85861, on R30's final
database: patched tree, synthesis of the patched RTL, the ECO stages
(``flow/eco.tcl``, ``flow/eco_finish.tcl``) on four threads, GDS and views,
from 23:43 to 23:57. The views were committed before the sign-off run.

From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                    64
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          64  (limit 200)
   added gates                              60
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   new nets                                 64
   existing nets rerouted                   64
   gates copied                             42
   nets routed                              99, router markers 0, antenna rounds 0
   drain region density 38.4% before, 38.5% after

The counts are E5's but for the existing nets rerouted (64 against 67): the
ECO reads the same cones and places them in the same drain region, and the
base databases differ only from the scan stitching on (R30's record).
Fillers are taken out before the new cells are placed and put back after
routing, and are not counted in the limit: 111 differ from the base
revision by name or place on the removed side and 94 on the placed side.

Slack, the stage's own extraction, both corners: met before (20,590 setup
endpoints) and after (20,594). The changed and new registers' worst setup
slack fell from 2.773 ns (``g_path[1].select_gain[7]``) to 1.209 ns
(``g_path[1].select_gain[8]``); the worst hold slack among them is 0.233 ns
(``g_path[1].group_halve``).

Clock leaves and scan chains (review findings FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_6 of path 0's tree, 7 sinks before, 28.7 um from their centre
   g_path[1].group_halve  clknet_leaf_16 of path 1's tree, 5 sinks before, 63.7 um from their centre
   g_path[0].group_halve  chain 7, after group_magnitude[7], before valid_stage[0]
   g_path[1].group_halve  chain 7, after product_detail_low[5], before lookup_segment[8]

Unchanged logic (``make eco-cones``, new with this run): the register, macro
and output cones of the ECO netlist against R30's final netlist; the
results are in R30's record with the sign-off run.

Pictures: ``runs/e06_drain_before.png`` (R30) and
``runs/e06_drain_after.png`` (E6, the ECO's cells in black), drawn by
``make image-eco``.
