==============================================
E9 The dark-halo ECO on R34's final database
==============================================

The ECO patch and the ECO stages are those of E8. E9 runs them on R34's
final database, in the smaller outline of release 1.4, by ``make eco-gds``
and ``make handoff-eco`` in the main checkout at 0af2727 (four threads for
the ECO stages, as pinned). The patched synthesis is E8's, because the RTL,
the patches and the synthesis script did not change.

From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                    61
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          61  (limit 200)
   added gates                              56
   added antenna diodes                      1
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   new nets                                 60
   existing nets rerouted                   73
   gates copied                             42
   nets routed                              97
   router markers                            0
   antenna rounds                            1
   drain region       1354.1 94.5 to 2965.9 911.0 um: density 38.1% before, 38.2% after

The removed cells are the same three as in E8 (``_113885_``, ``_113889_``
and ``_121604_``), since R34's synthesis equals R33's, so the exception list
of ``frozen`` in ``signoff/kwdr_eco.toml`` did not change. Against E8 the
ECO adds one antenna diode on a rerouted net.

The electrical stage in its locked mode found nothing to repair
(``build/eco/electrical/electrical_stage.rpt``: no pin within 5% of a limit,
no hold endpoint within the margin, no failing setup endpoint). Slack on the
ECO's own extraction is met at both corners before (20,639 setup endpoints)
and after (20,643). The changed and new registers' worst setup slack after
the ECO is 1.195 ns (``g_path[1].select_gain[0]``), their worst hold slack
0.182 ns (``g_path[0].select_gain[4]``).

Clock leaves and scan chains (design review FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_6 of path 0's tree, 6 sinks before, 27.6 um from their centre
   g_path[1].group_halve  clknet_leaf_20 of path 1's tree, 5 sinks before, 95.8 um from their centre
   g_path[0].group_halve  chain 6, after last_stage[1], before select_step[15]
   g_path[1].group_halve  chain 7, after group_detail[14], before lookup_segment[19]

The ECO's abstract equals R34's below its first line, so the chip sees the
same footprint, pins and antenna areas in both revisions.

Pictures: ``runs/e09_drain_before.png`` (R34) and
``runs/e09_drain_after.png`` (E9, the ECO's cells in black), drawn by
``make image-eco`` in the main checkout. The window is the drain region of
release 1.3's outline, which still covers R34's.

Sign-off
========

``make signoff`` in the main checkout at 682f5e8 (R34's record) ran the
ECO revision's scan shift test (every chain shifts, 0 mismatches), ``make
eco-cones`` (26,796 register and clock-gate pins, 4,256 macro pins and 35
outputs; no cone differs outside the 22 changed and new registers), the
outline check of its GDS and ``signoff run signoff/kwdr_eco.toml
--record``::

   SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.1037e+05 die_area_um2=5.8813e+06 core_area_um2=5.8532e+06 cell_area_um2=1.2353e+06 wire_length_um=5.8352e+06 power_mw=129.37 period_ns=8.474 setup_slack_ns=0.095065 hold_slack_ns=0.021739 timed_endpoints=41158 exceptions=16 excepted_endpoints=3812 max_delays_ns=8.474 eco_cells=60

======================================== =============================== ===============================
figure                                   E8 (release 1.3)                E9
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed (lock too)
setup slack (slow, func)                 +0.027 ns                       +0.095 ns
hold slack (worst, fast)                 +0.021 ns                       +0.022 ns
clk port skew, slow                      0.455 ns                        0.366 ns
power, sustained workload                128.83 mW                       129.37 mW (goal at most 131)
``eco_cells``                            60                              60 (goal at most 200; the diode is not counted)
``frozen``                               7 of 7                          7 of 7
``rtl``                                  6 of 6                          6 of 6
DRC, LVS                                 3 of 3, 12 of 12                3 of 3 (3,141 s), 12 of 12
cell area                                1,243,230 um2                   1,235,260 um2
======================================== =============================== ===============================

``rebuilt`` passed 3 of 3 against the views of 682f5e8. The ECO adds
0.01 mW to R34's 129.36 mW.
