================================================
E11 The dark-halo ECO on R38's final database
================================================

The ECO patch and the ECO stages are those of E10. E11 runs them on R38's
final database by ``make eco-gds`` and ``make handoff-eco`` with the flow
of fff026a (four threads for the ECO stages, as pinned); the patched
synthesis was built by ``make eco-synth`` in the same empty build folder.
The ECO touches no SRAM net, so the diodes at the SRAM pins are R38's.

From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                   108
   removed                                   4
   moved                                     0
   resized                                   0
   added and moved                         108  (limit 200)
   added electrical buffers                  3
   added gates                              56
   added hold delay cells                   45
   added flops                               2
   added tie cells                           2
   added by the hold repair                 45
   new nets                                108
   existing nets rerouted                  253

The removed cells are E10's three gates (``_113885_``, ``_113889_`` and
``_121604_``) and ``ANTENNA_19``, R38's antenna diode on the net that the
dead-gate sweep removes with its driver. E10 added no hold delay cell;
E11's hold repair added 45, and the electrical stage in its locked mode
three more (``eco_electrical_*``, all ``sg13g2_dlygate4sd1_1``). Why this
base needed them was not analysed. Slack on the ECO's own extraction is
met at both corners before (20,640 setup endpoints) and after (20,644).
The changed and new registers' worst setup slack after the ECO is 0.506
ns (``g_path[1].select_gain[4]``), their worst hold slack 0.235 ns
(``g_path[0].select_gain[0]``).

Clock leaves and scan chains (design review FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_31 of path 0's tree, 7 sinks before, 32.2 um from their centre
   g_path[1].group_halve  clknet_leaf_25 of path 1's tree, 5 sinks before, 113.6 um from their centre
   g_path[0].group_halve  chain 6, after group_magnitude[1], before select_gain[6]
   g_path[1].group_halve  chain 7, after lookup_noise_select[7], before select_gain[1]

The ECO's abstract equals R38's below its first line (``diff`` of the two
hand-off LEFs from their second lines).

Pictures: ``runs/e11_drain_before.png`` (R38) and
``runs/e11_drain_after.png`` (E11), drawn by ``make image-eco``. The
second marks in black the 60 cells that ``build/eco/edit.rpt`` lists as
new cells; the 48 hold delay cells are not among them and are not marked.

.. image:: e11_drain_after.png

Strict antenna check
====================

``make strict-antennas STRICT_GDS=build/eco/final.gds STRICT_DB=build/eco/final.odb
STRICT_OUT=build/strict_antennas/eco`` (26 minutes, four threads) passed with
the same two gates as R38's, at 200.4 on Metal4 in lane 6's
``base_delay[23]``, standing, and no gate inside an SRAM over 200.

Sign-off
========

``make eco-signoff`` at d31240c (E11's views committed), beside the end of
R38's ``make signoff-base``, ran the ECO revision's scan shift test (every
chain shifts, 0 mismatches), ``make eco-cones``, the outline check of its
GDS (no shape on any of 35 layers in the notch or outside the die), ``make
handoff-sdc-check`` (both clocks propagated in each SDC) and ``signoff run
signoff/kwdr_eco.toml --record -j 6``::

   SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.1037e+05 die_area_um2=5.6516e+06 core_area_um2=5.624e+06 cell_area_um2=1.2385e+06 wire_length_um=5.5433e+06 power_mw=128.14 period_ns=8.474 setup_slack_ns=0.18378 hold_slack_ns=0.019867 timed_endpoints=41170 exceptions=16 excepted_endpoints=3836 max_delays_ns=8.474 eco_cells=108

The target itself failed, on ``make eco-cones``::

   compared register pins: 26796
   compared macro pins: 4256
   compared outputs: 35
   cones that differ: 59
   eco_cones: FAIL

After the edit the ECO's own extraction put two base endpoints at -0.002
ns of hold at the fast corner (``build/eco/finish.log``), and the hold step
of ``flow/eco_finish.tcl`` put in 45 delay cells in front of base registers
and SRAM pins (``repair_timing -hold`` found 29 endpoints within its 0.03
ns margin). The check counts a delay cell in a cone as a change. Tracing
the fan-in of the differing pins in the ECO netlist (own probe, not
committed), each of 53 reaches one of the added delay cells
(``sg13g2_dlygate4sd3_1`` 50 times, ``sg13g2_dlygate4sd1_1`` three times);
the six differing SRAM pins were not traced. Neither the check nor the ECO
flow was changed; the failure is listed in the README.

======================================== =============================== ===============================
figure                                   E10                             E11
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 31 passed         SIGNOFF PASS, 31 passed
``make eco-cones``                       pass                            fails, 59 cones differ
setup slack (slow, func)                 +0.159 ns                       +0.184 ns
hold slack (worst, fast)                 +0.015 ns                       +0.020 ns
clk port skew, slow                      0.342 ns                        0.360 ns
power, sustained workload                127.68 mW                       128.14 mW (goal at most 131)
``eco_cells``                            60                              108 (goal at most 200)
``frozen``                               7 of 7                          7 of 7
DRC, LVS                                 3 of 3 (2,500 s), 12 of 12      3 of 3 (3,145 s), 12 of 12
cell area                                1,228,557 um2                   1,238,459 um2
======================================== =============================== ===============================

No ``signoff run --release`` was run on E11, and no fresh clone built it.
