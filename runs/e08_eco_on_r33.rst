==============================================
E8 The dark-halo ECO on R33's final database
==============================================

The ECO patch is unchanged since release 1.2: the clock gates of release
1.3 (specification, section Power) lie outside the drain paths' changed
stages, and the patched tree applies to the new RTL as it is. What changed
for E8 is the base database under it (R33's) and, in the flow, the
electrical stage on a locked database, which repairs by buffers only
(d349f79, 22a5836), since the ECO may not move a base cell.

E8a: the first ECO, on R32
==========================

The first ECO of release 1.3 ran on R32's final database inside R32's
``make signoff`` (R32's record). Its electrical stage stopped in
legalisation (``DPL-0033``), because that stage still resized and moved
cells on a locked database. The fix above was tried on E8a's routed
database in a scratch folder (four buffers beside their drivers, no miss
after) and E8a was not run further.

E8: the ECO on R33
==================

``make signoff`` in the main checkout at 4b58cfa (flow of 22a5836) on R33's final
database built the patched tree, its synthesis, the ECO stages on four
threads, the electrical stage, GDS and views from 17:31 to 17:50
(``build/eco/``). The views were committed from it (379e5da). The
fresh-clone build below made the same ECO: its ``eco.rpt`` equals this one
below the first line (the database's path), and its ``cones.rpt`` is the
same. From ``build/eco/eco.rpt`` and ``build/eco/edit.rpt``::

   added                                    60
   removed                                   3
   moved                                     0
   resized                                   0
   added and moved                          60  (limit 200)
   added gates                              56
   added flops                               2
   added tie cells                           2
   added by the hold repair                  0
   new nets                                 60
   existing nets rerouted                   76
   gates copied                             42
   nets routed                              97
   router markers                            0
   antenna rounds                            0
   drain region       density 39.2% before, 39.2% after

The three removed cells are R33's gates in front of ``select_gain[0]`` of
each path that the new cone no longer reads: ``_113885_``, ``_113889_`` and
``_121604_`` (R31's were ``_129473_``, ``_129477_`` and ``_137231_``). The
sign-off configuration's ``frozen.except`` list names them since 379e5da.

The electrical stage in its locked mode ran on the ECO's routed database
(``build/eco/electrical/electrical_stage.rpt``)::

   slew and capacitance misses before: 0; pins within 5% of a limit or over it: 0
   pins repaired or within the margin before  0
   hold endpoints within the margin before    0
   hold delay cells                           0
   cells resized or added                     0

With nothing to repair it wrote the routed database unchanged, so its
buffers-only repair has still not had to act inside a full ECO build; it
acted only in the scratch trial on E8a.

Slack of the stage's own extraction, both corners: met before (20,639 setup
endpoints) and after (20,643). The changed and new registers' worst setup
slack after the ECO is 1.196 ns (``g_path[1].select_gain[2]``), their worst
hold slack 0.096 ns (``g_path[1].select_gain[0]``).

Clock leaves and scan chains (review findings FR-6 and DR-6)::

   g_path[0].group_halve  clknet_leaf_1 of path 0's tree, 2 sinks before, 33.1 um from their centre
   g_path[1].group_halve  clknet_leaf_29 of path 1's tree, 6 sinks before, 70.1 um from their centre
   g_path[0].group_halve  chain 6, after last_stage[1], before group_magnitude[6]
   g_path[1].group_halve  chain 7, after select_gain[4], before lookup_segment[9]

``make eco-cones`` on E8 against R33: 26,796 register and clock-gate pins,
4,256 macro pins and 35 outputs compared, none differs outside the 22
changed and new registers.

Pictures: ``runs/e08_drain_before.png`` (R33) and
``runs/e08_drain_after.png`` (E8, the ECO's cells in black), drawn by
``make image-eco`` in the main checkout.

Sign-off
========

The sign-off of that first ``make signoff`` was not used: a checkout of
another branch touched the working tree for about a second while it ran,
and it was stopped before its ECO side ended. Its ECO side had failed
``rebuilt`` (E7's views still committed) and ``frozen`` (R31's removed
cells in the exception list) before the two fixes of 379e5da. Sign-off's
``rebuilt``, ``frozen`` and ``rtl`` checks alone on E8 (``--only``, own
output folder) then passed: ``rtl`` 6 of 6 with the note that nothing fails
under the pending row ``kwdr_eco:rtl``, which fef2d74 removed.

``git clone`` of the main checkout at fef2d74 into a new folder, whose
``build/`` started empty, and ``make signoff`` there from 19:03 to 21:39
(R33's record) ended in::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.1037e+05 die_area_um2=5.9494e+06 core_area_um2=5.9211e+06 cell_area_um2=1.2432e+06 wire_length_um=5.7517e+06 power_mw=128.83 period_ns=8.474 setup_slack_ns=0.027221 hold_slack_ns=0.021054 timed_endpoints=41165 exceptions=16 excepted_endpoints=3826 max_delays_ns=8.474 eco_cells=60

======================================== =============================== ===============================
figure                                   E7 (release 1.2)                E8 (fresh clone, fef2d74)
======================================== =============================== ===============================
verdict                                  SIGNOFF OPEN, rtl open          SIGNOFF PASS, 30 passed
setup slack (slow, func)                 +0.214 ns                       +0.027 ns
hold slack (worst, fast)                 +0.024 ns                       +0.021 ns
clk port skew, slow                      0.207 ns                        0.455 ns
clock pin slew                           114.9 ps                        87.0 ps
IR drop                                  0.95% VDD                       0.40% VSS (4.76 mV), 0.24% VDD
power, sustained workload                154.8 mW                        128.83 mW (goal at most 131)
``eco_cells``                            64                              60 (goal at most 200)
``frozen``                               pass                            pass, 7 of 7
DRC, LVS                                 3 of 3, 12 of 12                3 of 3 (2,648 s), 12 of 12
``rtl``                                  fail (pending, ``tool:``)        6 of 6
cell area                                1,265,967 um2                   1,243,230 um2
======================================== =============================== ===============================

``rebuilt`` passed 3 of 3 (the views of 379e5da are rebuilt equal), and the
ECO's own steps in the same target passed: the scan shift test of the ECO
netlist, ``make eco-cones`` and the outline check of its GDS. ``lock`` has
nothing to compare in a clone without locked copies beside it; it ran in
the release run below.

The worst setup path is the base revision's (``u_filter.u_ibuf`` lane 6
select to lane 6's luma), which the ECO does not touch. The ECO adds 0.01
mW to the base revision's 128.82 mW.

Release run
===========

At 9b861e9 (``runs/signoff.csv`` of the fresh-clone run; only documents
were edited beside it), with ``build/`` linked to the fresh clone's build
folder, ``signoff run signoff/kwdr.toml --release -j 7`` and ``signoff run
signoff/kwdr_eco.toml --release -j 7`` ran side by side in the main
checkout, each in its own output folder, from 21:41 to 22:01::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

``lock`` passed 3 of 3 and ``record`` 16 of 16 (the figures within 2% of
``runs/signoff.csv``) on each. Both runs note that the kit's extra DRC
rules were not run for a release of over 10,000 cells. The tag ``v1.3``
marks the commit of the documents that report these runs.
