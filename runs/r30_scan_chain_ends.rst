=================================================
R30 Scan chains ending next to their scan_out pins
=================================================

The last open item of the base revision was ``clocks``: R29 ended scan
chain 2 on bank 0's ``write_address[5]``, which drives ``scan_out[2]`` and
so is a port register, and its clock came 1.033 ns after the mean of the 71
``clk`` port registers (slow; limit 0.5). That register sits on the branch
of the tree that goes round the west bank column (R26 to R29's records).

Change (c740300, ``flow/stitch.tcl``)
=====================================

Each chain on ``clk`` is a run of the Hilbert order, and its own run can end
anywhere on the die, while the scan pins all lie on the west edge at
y = 1,855 to 1,938 um. A chain whose last flop lies more than 400 um from
its ``scan_out`` pin now ends instead on the qualifying flop of its clock
nearest to that pin (not a synchronizer first stage, a gated flop or an
SRAM capture register, and not the first or last flop of another chain),
taken out of the chain that held it. The last flop is then a port register
among the input-side registers next to the pins, whose branch of the tree is
near the port registers' mean. In R30 every chain on ``clk`` qualified
(their ends lay 1,605 to 4,304 um from their pins)::

   chain 1 ends on u_input.u_fifo.head_word[38]   of chain 3, 137 um from scan_out[1]
   chain 2 ends on u_input.u_fifo.head_word[36]   of chain 4, 144 um from scan_out[2]
   chain 3 ends on u_input.u_fifo.head_word[37]   of chain 4, 172 um from scan_out[3]
   chain 4 ends on u_input.u_fifo.head_word[44]   of chain 4, 174 um from scan_out[4]
   chain 5 ends on u_input.u_parser.beat_data[44] of chain 3, 209 um from scan_out[5]
   chain 6 ends on u_input.u_fifo.head_word[45]   of chain 4, 219 um from scan_out[6]
   chain 7 ends on u_input.u_parser.beat_data[45] of chain 3, 255 um from scan_out[7]

Chain lengths stay at 1,107 to 1,109 flops on ``clk`` and 1,158 on
``s_axis_aclk`` (chain 0, whose end was near its pin and is unchanged). The
scan wire from each chain's old end to the pins is as long as before, since
that end drove the pin before.

The same commit makes the repair and electrical stages name a pin buffer by
the first free number (``electrical_buffer_N``), so that a later repair
pass or the electrical stage cannot reuse a name; neither stage placed such
a buffer in R30.

Trial before the build (tree stage and global route, not a committed run)
=========================================================================

On R29's synthesis, floorplan and placement in a scratch worktree, the new
stitch, the tree stage and ``scripts/tree_trial.tcl`` (global route, 4
threads) gave these slow-corner arrivals against the mean of the 71
``clk`` port registers, on global-route estimates:

================================== ========== ========================================= ==========
tree stage on                      mean ns    latest port register                      earliest
================================== ========== ========================================= ==========
R29 (old stitch, R29's record)     2.721      bank 0's ``write_address[5]``, +0.766
new stitch                         2.649      ``u_input.u_fifo.head_word[38]``, +0.235   -0.180
================================== ========== ========================================= ==========

Build
=====

``make handoff`` in the main checkout at c740300 (the committed change, with
the files above), from 22:37, on R29's synthesis, floorplan and placement
(their inputs unchanged, so make kept them); every stage from the scan
stitching on was rebuilt. Thread counts as the make files pin them (stitch
and trees 6; route, repair, antennas and electrical stage 12).

=============================== ========= =====================================================
stage                           finished  notes
=============================== ========= =====================================================
scan stitching                  22:38:27  seven chain ends moved, as above
clock trees                     22:41:48  clk port registers: mean 2.563 ns, none flagged
route                           23:03:14  overflow 0, 0 router markers, 372 antenna nets to repair
repair, pass 1                  23:18:11  6 hold delay cells; slew and capacitance: 0 misses and
                                          27 pins within 10% before, 0 and 6 after
repair, pass 2                  23:24:59  0 hold cells; setup and hold met on its extraction
antennas                        23:32:57  two rounds, 0 antenna nets left
electrical stage                23:40:34  one pin within 5% (bank 1's ``A_ADDR[3]``): its driver
                                          ``wire16676`` sg13g2_buf_8 to _16; one antenna round, 0 nets
final database, GDS, views      23:43:26  views committed at ba85861
=============================== ========= =====================================================

The flow's own clock report of the final database (``build/kwdr/clock.rpt``)
gives the 71 ``clk`` port registers from 1.210 to 1.474 ns at the slow
corner, mean 1.377; on R29's it gave 1.194 to 1.474, mean 1.367, and so did
not show R29's late chain end (a weakness listed in the verification
notes). Sign-off's ``clocks`` check is the measure (below).

The ECO on this database is E6 (its own record).
Sign-off in the main checkout
=============================

With R30's views committed (ba85861) and the pending rows as 5c40add
commits them (the ``clocks`` rows removed, the ECO revision's ``rtl`` row
marked ``tool:``), ``make signoff-base`` ran the base revision's own checks
and ``signoff run signoff/kwdr.toml --record -j 8`` from 23:52 to 00:34,
and, once E6 was built and its views committed (de8d577), ``make
eco-signoff`` ran the ECO revision's scan test, ``make eco-cones``, the
notch check and ``signoff run signoff/kwdr_eco.toml --record -j 6`` from
00:04 to 00:49, the two side by side as ``make signoff`` runs them. Result
lines::

   SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN kwdr_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

Own checks: all pass on both revisions (floorplan and utilization;
four-state reset; scan shift through all eight chains of both final
netlists, with the new chain lengths; clock leaves; clock reports; no shape
on any of 35 layers in the notch; ``make eco-cones``: 26,696 register and clock-gate pins,
4,256 macro pins and 35 outputs of E6 compared with R30, none differs).

======================================== =============================== ===============================
check or figure                          base revision (R30)             ECO revision (E6)
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF OPEN, 30 passed;
                                                                         open: rtl (tool row)
setup slack (slow, func)                 +0.016 ns                       +0.018 ns
hold slack (worst, fast, func)           +0.017 ns                       +0.017 ns
slack items                              39 of 39                        39 of 39
clocks: clk port skew, slow / typ / fast 0.301 / 0.187 / 0.194 ns        0.301 / 0.187 / 0.194 ns
(limit 0.5; 0.6 in shift)
clock pin slew                           103.3 ps                        103.3 ps
electrical                               19 of 19                        19 of 19
IR drop                                  0.72% VSS (8.64 mV), 0.21% VDD  the same
                                         (2.55 mV), 154.6 mW
DRC, LVS                                 3 of 3 (2,334 s), 12 of 12      3 of 3 (2,401 s), 12 of 12
die area                                 5,949,407 um2                   the same
cell area                                1,264,025 um2                   1,264,593 um2
bench cycles per tile                    2,048 (goal 2,176)              2,048
coverage, lines and branches             99.7%, 99.0%                    99.7%, 99.0%
mutants, all and control                 100%, 80%                       100%, 80%
frozen                                   not applicable                  pass, 7 of 7
eco_cells (goal 200)                     --                              64 (64 added, 0 moved)
rtl                                      pass, 9,247 registers           open: 525 of 9,178 registers,
                                                                         316 macro inputs (pending row)
rebuilt                                  3 of 3                          3 of 3
======================================== =============================== ===============================

The slow-corner ``clk`` port register latest against the mean is now
``u_input.u_fifo.head_word[38]``, the end of chain 1, 0.301 ns after it; on
global-route estimates the trial gave +0.235 ns for the same register.

Setup slack fell from R29's +0.239 ns to +0.016 ns (slow, func): the worst
path, ``u_input.u_parser.cfg_wr_addr[10]`` to ``u_config.cfg_noise[96]``,
is a configuration-write path that the new chain ends do not touch; the
repair stage's first pass began at -0.136 ns (8 endpoints) and met it by
resizing three gates in front of ``u_config.cfg_knot[139]``. The tree
and routes differ from R29's from the stitch on, so the margin moved; it
was not chased further, since setup is met at every corner with the
specification's uncertainty and derates.

The ECO revision's ``rtl`` check failed as on E5, with the same counts and
the same first register: see the pending row ``kwdr_eco:rtl``, marked
``tool:`` with this evidence: ``u_input.control_word[0]``'s flops have the
same one-flop cones in the ECO netlist as in R30's (``make eco-cones``),
where the same check proves them against the same RTL of that module; the
check's points list pairs the netlist's ``control_word[0][4]`` to ``[7]``
(synthesis's names for the RTL's ``control_word[1]``) with
``control_word[0]``, leaves 393 RTL registers that synthesis merged
unpartnered, and runs ABC at 100 conflicts where the base revision's run
uses 3,000. A run of the check with the base RTL against E5's netlist
(own output folder, this session) failed the same way (529 registers,
``control_word[0]`` first), not only on the changed drain-path registers.
``equiv`` proves the ECO netlist equal to the resynthesized patched RTL, and
R29's record shows the rtl check proving that synthesis equal to the
patched RTL in full.

Release runs
============

At d508479 (R30's and E6's views, pending rows and ``runs/signoff.csv`` of
the runs above), ``signoff run signoff/kwdr.toml --release -j 3`` and
``signoff run signoff/kwdr_eco.toml --release -j 3`` ran side by side, each
in its own output folder, from 00:51 to 01:21, while the fresh-clone run
below began. With ``--release`` nothing may be open, and ``record``
compares the run's figures with ``runs/signoff.csv``:

- base revision: ``SIGNOFF PASS kwdr: 31 passed; not applicable: frozen,
  levels, faults`` (``record`` 16 of 16).
- ECO revision: ``SIGNOFF FAIL kwdr_eco (not signed off): 31 passed;
  failed: rtl; not applicable: levels, faults``: the pending row does not
  hold under ``--release``.

Both runs note that the kit's extra DRC rules were not run, because the
release has over 10,000 cells; the tool decides that, and nothing here
runs them.

make signoff in a fresh clone
=============================

``git clone`` of the main checkout at 31196f7 into a new folder, whose
``build/`` started empty, and ``make signoff`` there from 00:37 to 02:51
(2 h 14 min; the release runs above and CI shared the machine for part of
it). It built both revisions from synthesis to GDS and views (the ECO
revision's on the base revision's final database, as make orders it), ran
the own checks of both, ``make eco-cones`` among them, and ``signoff run
--record`` on both configurations side by side::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl; not applicable: lock, levels, faults, record

``lock`` has nothing to compare in a clone that has no locked copies beside
it (the tool notes that nothing was compared); it passes in the main
checkout. ``rebuilt`` passed 3 of 3 on
each revision, so the build repeated the committed views, and every
recorded figure of both reports equals the main checkout's runs above but
the RTL simulation's wall time (1.7 s against 2.2 s on the base revision,
3.3 s against 2.4 s on the ECO revision). The own checks of both revisions
passed, ``make eco-cones`` with the script of that commit (before the fix
of the delay-cell pattern; none differs).
