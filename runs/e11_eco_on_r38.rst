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
three more (``eco_electrical_*``, all ``sg13g2_dlygate4sd1_1``). R38's
worst hold slack at sign-off is +0.002 ns; on the ECO's own extraction
after the edit, the electrical stage read ``u_drain.u_skid.out_data[12]``
at -0.001 ns and found seven endpoints within its 0.02 ns margin
(``build/eco/electrical/hold.rpt``): it put a delay cell in front of three
and left four, ``out_data[12]`` among them, for their setup slack under
its 1 ns reserve. The finish stage then read two endpoints at -0.002 ns,
and its ``repair_timing -hold -hold_margin 0.03`` took the 29 endpoints
within that margin (``build/eco/finish.log``). Slack on the ECO's own extraction is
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

The unchanged-cone check and its rerun
======================================

The failure, traced (own probe on ``build/eco/final.v`` against
``build/kwdr/final.v``, not committed): the ECO netlist has 108 cells that
R38's lacks (45 ``sg13g2_dlygate4sd3_1`` of the hold step, three
``sg13g2_dlygate4sd1_1`` of the electrical stage, 56 gates, two flops, two
tie cells) and lacks three of R38's gates (the Verilog netlists hold no
antenna diodes), and resizes none. In each of the 59
differing cones, the only cells that R38's cone lacks are these delay
cells: 56 cones reach one of the hold step's 45, three (``noise_threshold[13]``,
``noise_threshold[17]``, bank 6's ``write_word[16]``) one of the electrical
stage's. The six SRAM pins are ``A_ADDR[2]`` of output buffers 0 to 3
behind ``hold21597``, and buffer 2's ``A_DIN[50]`` and ``A_DIN[57]``
behind ``hold21598`` and ``hold21574``. E10, on R37 (worst hold +0.009
ns), read no hold miss after the edit and added no delay cell.

The check was mended where it counted a delay cell as a change of logic
(81dbc21): ``scripts/eco_cones.py`` now gives a buffer or delay cell (from
Liberty: one input, one output whose function is that input, no
three-state pin) the hash of its input net, and lists the cones that
differ by such cells alone apart. On E11's present netlist, before the
mend (the script of cd7b664) and after it::

   before:  cones that differ: 59                                          eco_cones: FAIL
   after:   cones that differ by buffers and delay cells alone (no fail): 59
            cones that differ: 0                                           eco_cones: PASS

The 59 listed apart are the 59 that failed before (``diff`` of the two
lists). ``make eco-cones-fault`` failed the check on a NAND2 made a NOR2
(``_100282_``, two cones differ) and on a delay cell made an inverter
(``eco_electrical_0``, one cone differs), and passed.

``make eco-signoff`` at 81dbc21 on the same build folder (no stage rebuilt;
the hand-off views were written again, since their rule follows file
dates, and sign-off's ``rebuilt`` found them equal to the committed ones)
passed as a whole: scan shift test (every chain, 0 mismatches), ``make
eco-cones`` (above), outline check, hand-off SDC check, and::

   SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record

with the figures above (``runs/signoff.csv`` unchanged by its
``--record``). DRC took 2,966 s.

======================================== =============================== ===============================
figure                                   E10                             E11
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 31 passed         SIGNOFF PASS, 31 passed
``make eco-cones``                       pass                            pass at 81dbc21 (failed at d31240c, 59)
setup slack (slow, func)                 +0.159 ns                       +0.184 ns
hold slack (worst, fast)                 +0.015 ns                       +0.020 ns
clk port skew, slow                      0.342 ns                        0.360 ns
power, sustained workload                127.68 mW                       128.14 mW (goal at most 131)
``eco_cells``                            60                              108 (goal at most 200)
``frozen``                               7 of 7                          7 of 7
DRC, LVS                                 3 of 3 (2,500 s), 12 of 12      3 of 3 (3,145 s), 12 of 12
cell area                                1,228,557 um2                   1,238,459 um2
======================================== =============================== ===============================

The same ``make signoff`` at 81dbc21 that rebuilt R38 in a fresh clone
(R38's record) built E11 from its empty build folder: ``final.v`` and
``final.def`` equal this record's. Its ECO half passed as a whole: scan
test, ``make eco-cones`` (0 differ, 59 by delay cells alone), outline
check, hand-off SDC check, and::

   SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record

(DRC 2,300 s; ``lock`` had no locked copy outside the project's folder,
and ``signoff run signoff/kwdr_eco.toml --only lock`` in the checkout at
df7fd13 passed, 3 of 3). The whole ``make signoff`` took 3 h 29 min.

No ``signoff run --release`` was run on E11.
