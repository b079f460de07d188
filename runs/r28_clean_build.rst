===========================================
R28 Clean build of the committed flow
===========================================

A build from an empty folder (``build/`` linked to a new local cache
folder) in the main checkout at 4e8d478, whose flow equals 247f7b8
(clock nets on Metal2 to Metal5, registers moved off trunk nets at the tree
stage). ``make stitch`` from 11:36, then ``make handoff`` from 13:01; thread
counts as the make files pin them (synthesis and placement 8, stitch and
trees 6, route, repair and antennas 12). The machine was new, so every
stage ran.

Stage times (log times)
=======================

=============================== ================== ============================================
stage                           finished           notes
=============================== ================== ============================================
synthesis with scan flops       11:37:50           about 2 min
outline, floorplan, grid        11:37:56
placement                       11:40:01
scan stitching                  11:40:56           chain 2 ends on bank 0's write_address[5]
clock trees                     13:04:30           from 13:01
route                           13:27:33           global route to 13:14; overflow 0, 0 router markers
repair on the extracted routes  13:43:30           two passes: fast hold -0.032 ns after the first, met after the second
antennas                        13:54:05           three rounds, 0 antenna nets left
final database, GDS, views      13:56:21           setup and hold met at both corners (stage's extraction)
=============================== ================== ============================================

Full sign-off (base revision)
=============================

The views of this build were committed (b9129ee) and ``make signoff-base``
ran from about 14:41: own checks (floorplan and utilization, four-state
reset, scan shift through all chains of the final netlist, clock leaves,
both clock reports, notch) all passed; then ``signoff run signoff/kwdr.toml
--record -j 8``. Its checks:

- pass: lock, rebuilt (3 of 3), design, bench, structure, size, placement,
  antenna, crossings, grid, equiv, parasitics, slack (39 of 39), corners,
  coverage, macros, exceptions, constrained, sdc, mutants, gatesim, power,
  routing (6 of 6: no net above Metal5), rtl, ir, lvs (12 of 12).
- open (pending row): ``clocks``, 10 of 16: ``write_address[5]`` of bank 0
  0.988 ns after the port registers' mean at the slow corner, 0.753
  typical, 0.604 fast.
- fail: ``electrical``, 11 of 19: ``A_ADDR[3]`` of bank 1's SRAM at 0.617
  ns of slew against 0.595 (slow; also typical and fast, each a few per
  cent over), and ``write_data[17]`` of lane 3 driving 302.7 fF against
  300 (slow). The repair stage's own report lists no miss; sign-off takes
  the slow capacitance at 1.12 times nominal. Both are now pending rows.
- ``drc`` passed, 3 of 3, in 2,409 s. Result line:
  ``SIGNOFF FAIL kwdr (not signed off): 28 passed; failed: electrical;
  open: clocks``. ``runs/signoff.csv`` is this run's record.

The ECO stage on this database (``make handoff-eco``) was started beside
the sign-off run and had not ended either; the ECO revision had no sign-off
run in this session.

Tree-stage trials for the late trunk (global route, not committed)
=================================================================

Each trial ran the tree stage on this build's scan database in a scratch
copy and then ``scripts/tree_trial.tcl`` (global route, 3 threads). The
port-register figures are slow-corner arrivals on global-route estimates
against the mean of the 71 ``clk`` port registers.

==================================================== ========== ========== ========= ===========
trial                                                 mean ns    earliest   latest    write_address[5]
==================================================== ========== ========== ========= ===========
committed flow (this build's tree stage)              2.721      -0.300     +0.766    +0.766
buffers placed to least summed routed distance        3.166      -0.735     +0.631    +0.355
  (wires round the macros counted)
same, least largest routed distance                   2.672      -0.094     +1.279
same, only where the centre of loads lies on a macro  2.786      -0.373     +0.778
port-register balance on global-route arrivals        --         --         --        no free leaf near
                                                                                      the mean within 300
                                                                                      um (595 um nearest)
==================================================== ========== ========== ========= ===========

The first variant moved ``write_address[5]`` within the limit but put the
input stage's registers up to 1 ns later and three others over 0.5 ns
early; none of the variants is better than the committed flow, so none was
committed. The cause stays as stated in the pending row: the trunk
``clknet_5_0_0_clk_regs`` serves loads on both sides of banks 1 and 2,
whose obstructions the vertical wires must go round.
