=============================================
E5 The dark-halo ECO on R29's final database
=============================================

``make handoff-eco`` in the main checkout at d749b41, on R29's final
database (with the electrical ECO stage): patched tree, synthesis of the
patched RTL, the ECO stages (``flow/eco.tcl``, ``flow/eco_finish.tcl``) on
four threads, GDS and views, from 19:38 to 20:01. The views were committed
at 2b1fe65. An earlier pass of the same stages on R29's database before the
electrical stage (19:08 to 19:30) gave the same counts and was replaced.

From ``build/eco/eco.rpt``::

   added                                    64
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          64  (limit 200)
   added gates                              60
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   SRAMs moved                               0
   new nets                                 64
   existing nets rerouted                   67
   nets routed                              99, router markers 0, antenna nets 0
   drain region density 38.4% before, 38.5% after

The edit section of the report counts 42 gates copied from the patched
synthesis's cones and two fanout buffers (``eco_fanout_*``), which keep
each new flop's net within the fanout limit of 8; the report does not
break the 60 added gates down further. The three removed gates are the base revision's
logic in front of ``select_gain[0]`` that the new cone does not read.

Fillers: all are taken out before the new cells are placed and put back
after routing; they are not logic and are not counted in the limit of 200.
Against the base revision, 111 fillers differ by name or place on the
removed side and 90 on the placed side.

Slack, the stage's own extraction, both corners: met before (base, 20,590
setup endpoints) and after (20,594). The changed and new registers' worst
setup slack fell from 2.625 ns to 1.612 ns
(``g_path[1].select_gain[8]``) and the worst hold slack is 0.232 ns
(``g_path[1].group_halve``).

Clock leaves and scan chains (review findings FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_6 of path 0's tree, 7 sinks before, 28.7 um from their centre
   g_path[1].group_halve  clknet_leaf_16 of path 1's tree, 5 sinks before, 63.7 um from their centre
   g_path[0].group_halve  chain 7, after group_magnitude[7], before valid_stage[0]
   g_path[1].group_halve  chain 7, after product_detail_low[5], before lookup_segment[8]

Sign-off checks run before the full run, each in its own output folder:
``--only electrical`` passed (19 of 19 items; only the stale pending row
failed), ``--only frozen,goals`` gave ``frozen`` 7 of 7 (two clock-tree
changes and three placement changes, those that ``[frozen] except`` lists)
and ``eco_cells`` = 64.

Pictures: ``runs/e05_drain_before.png`` (R29) and
``runs/e05_drain_after.png`` (E5, the ECO's cells in black), drawn by
``make image-eco``.

The full sign-off run of this database is in R29's record.
