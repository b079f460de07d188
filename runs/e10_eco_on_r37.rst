================================================
E10 The dark-halo ECO on R37's final database
================================================

The ECO patch and the ECO stages are those of E9. E10 runs them on R37's
final database, in the derived outline, by ``make eco-gds`` and ``make
handoff-eco`` in the main checkout at e1527f1 (four threads for the ECO
stages, as pinned). The patched synthesis is the one that ``make
eco-synth`` built at R36's time from the same RTL, patches and synthesis
script.

From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                    60
   removed                                   4
   moved                                     0
   resized                                   0
   added and moved                          60  (limit 200)
   added gates                              56
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   new nets                                 60
   existing nets rerouted                   69
   gates copied                             42
   nets routed                              95
   router markers                            0
   antenna rounds                            0
   drain region       1356.0 90.7 to 2841.1 899.6 um: density 42.1% before, 42.2% after

The removed cells are E9's three gates (``_113885_``, ``_113889_`` and
``_121604_``) and ``ANTENNA_22``, the base revision's antenna diode on the
net from ``_113889_`` to path 1's ``select_gain[0]``, which the dead-gate
sweep of flow/eco.tcl removes with its driver. Unlike E9, E10 adds no
diode. Sign-off's ``frozen`` check does not count the removed diode: a
first ``make eco-signoff`` run with ``ANTENNA_22`` added to the exception
list failed ``frozen`` on that entry (``frozen.except names that match no
change``) and was stopped; the list is E9's again (b205cda).

The electrical stage in its locked mode found one hold endpoint within its
margin and repaired nothing (``build/eco/electrical/electrical_stage.rpt``:
no pin within 5% of a limit, no failing setup endpoint, no cell added).
Slack on the ECO's own extraction is met at both corners before (20,640
setup endpoints) and after (20,644). The changed and new registers' worst
setup slack after the ECO is 0.517 ns (``g_path[1].select_gain[3]``; E9:
1.195 ns), their worst hold slack 0.247 ns (``g_path[0].select_gain[0]``).

Clock leaves and scan chains (design review FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_31 of path 0's tree, 7 sinks before, 32.6 um from their centre
   g_path[1].group_halve  clknet_leaf_25 of path 1's tree, 5 sinks before, 100.7 um from their centre
   g_path[0].group_halve  chain 6, after group_magnitude[1], before select_gain[6]
   g_path[1].group_halve  chain 7, after lookup_noise_select[7], before select_gain[1]

The ECO's abstract equals R37's below its first line (``diff`` of the two
hand-off LEFs from their second lines), so the chip sees the same
footprint, pins and antenna areas in both revisions.

Pictures: ``runs/e10_drain_before.png`` (R37) and
``runs/e10_drain_after.png`` (E10, the ECO's cells in black), drawn by
``make image-eco``. The window is the drain region that
``build/eco/edit.rpt`` prints for this outline (``ECO_WINDOW`` in the
Makefile).

.. image:: e10_drain_after.png

Sign-off
========

``make eco-signoff`` in the main checkout at b205cda (E10's views committed
at 97e28df), from 02:46 to 03:34, beside the end of R37's ``make
signoff-base``, ran the ECO revision's scan shift test (every chain shifts,
0 mismatches), ``make eco-cones`` (26,796 register and clock-gate pins,
4,256 macro pins and 35 outputs; no cone differs outside the 22 changed and
new registers), the outline check of its GDS, ``make handoff-sdc-check`` on
its hand-off SDCs (both clocks propagated in each) and ``signoff run
signoff/kwdr_eco.toml --record -j 6``::

   SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.1037e+05 die_area_um2=5.6516e+06 core_area_um2=5.624e+06 cell_area_um2=1.2286e+06 wire_length_um=5.4979e+06 power_mw=127.68 period_ns=8.474 setup_slack_ns=0.15902 hold_slack_ns=0.014709 timed_endpoints=41160 exceptions=16 excepted_endpoints=3816 max_delays_ns=8.474 eco_cells=60

======================================== =============================== ===============================
figure                                   E9 (release 1.4)                E10
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 31 passed         SIGNOFF PASS, 31 passed
setup slack (slow, func)                 +0.095 ns                       +0.159 ns
hold slack (worst, fast)                 +0.022 ns                       +0.015 ns
clk port skew, slow                      0.366 ns                        0.342 ns
power, sustained workload                129.37 mW                       127.68 mW (goal at most 131)
``eco_cells``                            60                              60 (goal at most 200)
``frozen``                               7 of 7                          7 of 7
``rtl``                                  6 of 6                          6 of 6
DRC, LVS                                 3 of 3 (3,141 s), 12 of 12      3 of 3 (2,500 s), 12 of 12
cell area                                1,235,260 um2                   1,228,557 um2
======================================== =============================== ===============================

``rebuilt`` passed 3 of 3 against the views of 97e28df. The first run of
the target, at 97e28df with ``ANTENNA_22`` in ``frozen``'s exception list,
was stopped once ``frozen`` had failed on that entry (above). The ECO's
power equals R37's to the 0.01 mW printed (127.683 against 127.679 mW in
the reports).

At a64a0f7, ``signoff run signoff/kwdr_eco.toml --release -j 4`` in its own
output folder, beside R37's, from 03:35 to 04:16::

   SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

``lock`` passed 3 of 3 and ``record`` 17 of 17. No fresh clone built E10
from an empty folder.
