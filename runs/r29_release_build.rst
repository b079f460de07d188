=====================================================
R29 Clean build with the electrical ECO stage
=====================================================

A build from an empty folder (``build/`` linked to a new local cache
folder on a new machine) in the main checkout. ``make route`` ran
from 17:44 at 6f2d48d; the repair stage's slew and capacitance margin was
committed during it (d1dd978), which changes no input of the stages up to
routing, and ``make handoff`` went on from 18:34. Thread counts as the make
files pin them (synthesis and placement 8, stitch and trees 6, route,
repair, antennas and the electrical stage 12, ECO 4).

Stage times (file times)
========================

=============================== ================== ============================================
stage                           finished           notes
=============================== ================== ============================================
synthesis with scan flops       17:53:31
outline, floorplan, grid        17:53:38
placement                       17:55:24
scan stitching                  17:56:23
clock trees                     17:59:49
route                           18:24:02           overflow 0, 0 router markers, 385 antenna nets to repair
repair, pass 1                  18:50:41           3 hold delay cells; slew and capacitance: 3 misses and 28 pins
                                                   within 10% before, 0 and 2 after
repair, pass 2                  18:57:00           setup and hold met on its extraction
antennas                        19:06:08           two rounds, 0 antenna nets left
final database, GDS, views      19:08:15           views committed at f8cb8e6
=============================== ================== ============================================

First sign-off run, stopped
===========================

``signoff run signoff/kwdr.toml --release -j 8`` on this database (views
at f8cb8e6) from 19:12. Before it was stopped at the DRC check, these had
passed: lock, rebuilt (3 of 3), design, bench, size, structure, placement,
antenna, grid, crossings, equiv, parasitics, corners, slack (39 of 39),
coverage, macros, constrained, exceptions, sdc, mutants, gatesim, power,
routing (6 of 6). Two failed:

- ``electrical``: bank 1's SRAM pin ``A_ADDR[3]`` at 0.696 ns of slew
  against 0.595 (slow), 0.554 against 0.476 (typical), 0.451 against 0.38
  (fast), in both modes. The repair stage's last pass had it at 0.325 ns at
  the fast corner (its report's worst corner for the pin, 15% under the
  limit), so its margin did not take it. The net ``net16676`` runs from the
  buffer ``wire16676`` north of bank 2 (y = 951 um) to the pin on the south
  edge of bank 1 (y = 468 um), across both banks. The antenna stage gave it
  two diodes beside the pin and rerouted it: its extracted capacitance grew
  from 0.268 pF (repair pass 2) to 0.293 pF (final, nominal), and its slew
  at the pin by a third. R28's miss was the same pin.
- ``clocks``: bank 0's ``write_address[5]`` 1.025 ns after the port
  registers' mean at the slow corner, 0.785 typical, 0.628 fast (limit 0.5,
  0.6 in shift), as in R28 (pending row ``kwdr:clocks``).

The electrical ECO stage
========================

``flow/electrical.tcl`` (``make electrical``, a27c96c) follows the antenna
stage on the routed database: it extracts, repairs each slew or capacitance
miss and each pin within 5% of its limit as the repair stage does (a larger
drive, or else a buffer beside a macro pin), routes the changed nets along
incremental global routes and repairs their antennas. On this database,
from 19:24:

=========================================== ===============================================
item                                        result
=========================================== ===============================================
pins over a limit or within 5% before       4 (1 over: bank 1's ``A_ADDR[3]``)
edits                                       ``electrical_buffer_0`` (sg13g2_buf_4) beside
                                            ``A_ADDR[3]``; one output-buffer flop
                                            sg13g2_sdfrbpq_1 to _2
antenna rounds after the reroute            0 (no antenna net)
router markers                              0
misses after, on the stage's extraction     0
setup and hold after, both corners          met
=========================================== ===============================================

The stage takes about 8 minutes. ``make handoff`` then rebuilt the final
database, GDS and views (19:35 to 19:38); the views were committed at
d749b41.

ECO rtl check on the patched synthesis
======================================

``signoff run signoff/kwdr_eco.toml --only rtl -D
database=build/eco/synth/kwdr.odb`` (own output folder, 88 s) compared the
patched RTL with its own synthesized netlist, the one that the ECO copies
its cones from and that ``equiv`` proves equal to the ECO's final netlist:
every item passed (9,249 of 9,249 registers' next states, clocks and
resets, 35 of 35 outputs, 4,256 of 4,256 macro inputs), and only the stale
pending row failed. The ECO's final netlist holds the base revision's 9,178
registers (9,176 and the two new flops); its failures under the same check
(E1 to E3) name registers that the two syntheses place differently, such
as the log2 converters' ``table_base`` (base synthesis) against ``index``
(RTL). See the pending row ``kwdr_eco:rtl``.

make signoff (both revisions)
=============================

At ff5a4fd (views of R29 at d749b41 and of E5 at 2b1fe65, committed before
the run), ``make signoff`` ran in the same checkout and build folder from
20:13 to 20:54 (41 min). Every stage was up to date by the content of its
inputs, so it ran no build step: the base revision's own checks and
``signoff run signoff/kwdr.toml --record -j 8`` beside the ECO revision's
scan test, notch check and ``signoff run signoff/kwdr_eco.toml --record
-j 8``. The build folder had been empty at 17:44, and every result in it
came from the committed files; the checkout was not a fresh clone.

Own checks: all pass (floorplan and utilization, 0.459 starting and 0.528
placed; four-state reset; scan shift through all eight chains of both
revisions' final netlists; clock leaves, every drain-path gain-select
register with a leaf of at most 7 sinks within 51 um; clock reports; no
shape on any of 35 layers in the notch, on both revisions' GDS).

======================================== =============================== ===============================
check or figure                          base revision (R29)             ECO revision (E5)
======================================== =============================== ===============================
verdict                                  SIGNOFF OPEN, 29 passed;        SIGNOFF OPEN, 29 passed;
                                         open: clocks                    open: rtl, clocks
setup slack (slow, func)                 +0.239 ns                       +0.243 ns
hold slack (worst, fast, shift)          +0.016 ns                       +0.018 ns
slack items                              39 of 39                        39 of 39
electrical                               19 of 19                        19 of 19
clocks: write_address[5] after the mean  1.033 / 0.799 / 0.639 ns       1.032 / 0.798 / 0.639 ns
(slow / typical / fast; limit 0.5)
clock pin slew                           102.2 ps                        102.2 ps
drc                                      3 of 3, 0 markers, 2,327 s      3 of 3, 0 markers
lvs                                      12 of 12                        12 of 12
ir (block's goal 1.5%)                   0.72% VSS (8.65 mV),            the same
                                         0.20% VDD, at 154.7 mW
die area                                 5,949,407 um2 (goal 5,950,000)  the same
cell area                                1,266,402 um2                   1,266,970 um2
bench cycles per tile                    2,048 (goal 2,176)              2,048
coverage, lines and branches             99.7%, 99.0%                    99.7%, 99.0%
mutants, all and control                 100%, 80%                       100%, 80%
frozen                                   not applicable                  pass (ports, pins, pin order,
                                                                         outline, clock tree, placement)
eco_cells (goal 200)                     --                              64 (64 added, 0 moved)
rtl                                      6 of 6                          4 of 6: 525 of 9,178 registers
                                                                         and 316 of 4,256 macro inputs
                                                                         (pending row kwdr_eco:rtl)
======================================== =============================== ===============================

``runs/signoff.csv`` holds both runs' recorded figures. Neither revision is
signed off: ``clocks`` stays open on both, with the cause in the pending
row ``kwdr:clocks``, and ``rtl`` on the ECO revision (``kwdr_eco:rtl``).

The hand-off abstract
=====================

``build/handoff/kwdr.lef``, written by ``make handoff`` from R29's database
(committed as ``views/kwdr.lef``; E5's is the same below its first line).
Its ``OBS`` section, in full:

::

     OBS
       LAYER OVERLAP ;
        POLYGON  0 0 2986.56 0 2986.56 1096.2 1791.84 1096.2 1791.84 1992.06 0 1992.06 ;
       LAYER Metal1 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
       LAYER Metal2 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
       LAYER Metal3 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
       LAYER Metal4 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
       LAYER Metal5 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
       LAYER TopMetal1 ;
        RECT  0 -0.63 2986.56 1096.2 ;
        RECT  0 1096.2 1791.84 1992.69 ;
     END

The ``OVERLAP`` polygon is the L, and each layer's obstruction is two
rectangles that leave the notch (x = 1,791.84 to 2,986.56 um, y = 1,096.20
to 1,992.06 um) out. The notch check of ``make signoff`` read both
revisions' GDS and found no shape on any of 35 layers in the notch.

Release runs
============

After ``make signoff``, at 1c84843 (the same views and flow),
``signoff run signoff/kwdr.toml --release -j 7`` and ``signoff run
signoff/kwdr_eco.toml --release -j 7`` ran side by side, each in its own
output folder, from 21:04 to about 21:32. With ``--release`` nothing may be
open, so the pending rows no longer hold:

- base revision: ``SIGNOFF FAIL kwdr (not signed off): 30 passed; failed:
  clocks`` (``record`` passes against ``runs/signoff.csv``; DRC 3 of 3 in
  960 s; the tool notes that the kit's extra rules were not run for a
  release of over 10,000 cells).
- ECO revision: ``SIGNOFF FAIL kwdr_eco (not signed off): 30 passed;
  failed: rtl, clocks``.

Trial: chain 2 ending nearest to its scan_out pin (global route, not committed)
===============================================================================

``write_address[5]`` is a port register only because it ends scan chain 2.
The stitch stage orders each chain from its ``scan_in`` pin and ends it on
the last flop that is not a synchronizer first stage, a gated flop or an
SRAM capture register. The trial, in a scratch worktree with R29's
synthesis, floorplan and placement, ended each chain instead on the
qualifying flop nearest to its ``scan_out`` pin, then ran the stitch and
tree stages and ``scripts/tree_trial.tcl`` (global route, 4 threads).
Slow-corner arrivals on global-route estimates against the mean of the 71
``clk`` port registers:

================================== ========== ==========================================
tree stage on                      mean ns    latest port register
================================== ========== ==========================================
R29 (committed stitch)             2.721      bank 0's ``write_address[5]``, +0.766
trial stitch                       2.703      bank 1's ``write_word[0]``, +1.023
================================== ========== ==========================================

Chain 2 is a run of the Hilbert order that lies wholly in the south-west,
round banks 0 and 1, so its flop nearest to the pins is still on the late
branch, and later than before. The trial was not committed; the cause stays
as the pending row ``kwdr:clocks`` gives it.
