==========================================
R22 Clean build to GDS and hand-off views
==========================================

``make signoff`` in a second checkout with ``build/`` linked to an empty
folder, started at 10:09, from the RTL of 387accd (``group_noise_index`` removed) and the flow
of d5c2c1f: frozen outline, rows short of the notch, scan chains ordered by
clock tree, clock trees from the pin buffers with the gates at their loads
and 250 um between trunk buffers, ``test_mode`` freed for the electrical
repairs, port registers balanced at the tree stage, and the repair stage
with hold delay cells. Thread counts as the make files pin them: synthesis
and placement 8, stitch and trees 6, route, antennas and repair 12.

A first clean build at 5b3fffc was stopped in its route stage when the
notch fix (d5c2c1f) came, and this one started afresh. It did not go through
in one go, and it did not reach the final database: the repair stage was
started three times, each after a change to ``flow/post_route.tcl`` alone
(the last start ran ``flow/post_route.tcl`` of 943416f with every other
file of d5c2c1f),
and the third stopped in its antenna round.

- 2966039 and e7b14b0: delay cells up to the hold margin, and setup repair
  for up to 50 failing endpoints down to -1.0 ns. It reached the stage with
  setup -0.695 ns at 8 endpoints, which the earlier limit of -0.5 ns would
  have left. The setup repair, run with ``scan_en`` free, then stopped with
  RSZ-0074 (no global route to the antenna stage's diodes on ``net16219``),
  which ended the stage.
- aefca14: setup repair in the functional mode, kept when it stops. It
  stopped with RSZ-0074 again, at once, and the incremental route after it
  was refused as congested (DRT-0352).
- 943416f: no setup repair in this stage. The hold repair and 16 delay
  cells ran, 466 nets were routed again to 0 router markers, and the
  antenna check then found 31 nets. ``repair_antennas`` placed its diodes,
  and the detailed route after it was refused with DRT-0352 (input route
  guides are congested), which ended the stage at 14:22.

One mistake cost a stage log: checking out a later commit in the build's
checkout started the tree stage again, and it was stopped within a minute.
Its database and reports were not touched, but ``build/cts/cts.log`` was
emptied and the tree stage's stamp rewritten; the stamp was written again
by ``scripts/hash_stamp`` from d5c2c1f's files, dated between the stitch
and tree databases.

Stage times
===========

=============================== =========== ==================================
stage                           wall time   notes
=============================== =========== ==================================
synthesis with scan flops       2 min
outline, floorplan, grid        0.5 min
placement                       6 min       setup -0.133 ns (clk), ideal clocks
scan stitching                  4 min
clock trees                     7 min       setup and hold met (placement
                                            parasitics), 689 hold buffers
route                           111 min     overflow 9, 0 router markers;
                                            beside trials, on a loaded machine
antennas                        24 min      344, 9, 1, 0 antenna nets
repair on the extracted routes  about 35 min stopped in its antenna round (third start)
fill, final database, GDS       not run
hand-off views                  not run
=============================== =========== ==================================

Results
=======

Figures from the stages' own reports (slow corner unless named).

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (8c4e45e, 9c82f99)
     - R22
   * - starting utilization of the free area
     - 46.0%
     - 45.9% (frozen outline)
   * - placed setup, ideal clocks
     - +0.013 ns
     - -0.133 ns, 1.356 ns TNS (clk)
   * - hold buffers after the trees
     - 1,313
     - 689
   * - mean clock arrival at the port registers (``clk``, ``s_axis_aclk``)
     - 3.789, 1.781 ns
     - 2.651, 1.281 ns (tree stage, placement parasitics)
   * - global-route overflow, router markers
     - 5, 0
     - 9, 0
   * - antenna nets in the antenna stage's rounds
     - 339, 12, 2, 0
     - 344, 9, 1, 0
   * - setup on the extracted routes before the repair stage
     - -0.445 ns, 7 endpoints (sign-off's extraction)
     - -0.695 ns, 8 endpoints (the stage's extraction)
   * - hold on the extracted routes before the repair stage
     - -1.148 slow, -0.927 fast (sign-off's extraction)
     - -1.405 slow, -1.048 fast
   * - port registers off the mean after the tree, extracted
     - one 1.35 ns off (R17)
     - ``write_address[5]`` of bank 0 1.50 ns late (a scan-out register),
       ``entry[0][11]`` and ``s_axis_tready`` on ``s_axis_aclk`` 0.55 ns
       late; no free leaf near the mean within 150 um
   * - worst clock-net slew on the extracted routes before the repair
     - 1.57 ns (R21's extraction of R17)
     - 1.885 ns (``clknet_7_5_0_clk_regs``, a dummy-load spur)

Causes found, and what was committed for the next build (none of it is in
R22):

- Dummy loads left behind by the centring step made long spurs on the
  register tree (R23: moved next to their drivers, the worst clock-net slew
  on the first global route fell from 1.99 to 1.01 ns).
- The port registers without a free leaf within 150 um of them may go to one
  up to 300 um away (5ed3252).
- The repair stage's setup repair and its antenna rounds both depend on
  global routes that the antenna stage does not leave for its diodes: the
  repair stopped with RSZ-0074, and the routes after a round of diodes were
  refused as congested (DRT-0352). Not fixed yet.

  Correction, from scratch sessions on R22's routed database (before the
  antenna stage, so without diodes) in the next session: ``repair_timing
  -setup`` stopped at its first move with RSZ-0074 there too, on
  ``net16219`` with the route stage's guides read back and on
  ``u_filter.bank_read_data[37]`` with a fresh global route. The diodes were
  not the cause; the router's estimate of some routed nets is. The fix in
  0f7a6d1 sizes gates for setup instead of calling ``repair_timing``, and
  puts the antenna stage after the repair stage (R24).

Own checks run on R22's databases before the final one: ``make check``
(floorplan, pins, macros, starting and placed utilization) passes on the
placed database; ``make scan-test`` shifts through all eight chains of the
stitched netlist with no mismatch (chains of 1,107 to 1,158 flops); ``make
xprop`` passes (no unknown control output after reset); ``make clock-leaves``
passes on the tree database (every gain-select register has a drain leaf
with a free sink nearby); the clock report on the tree database gives the
figures in the table above.

Not run: fill, final database, GDS, hand-off views, the own checks on the
final database and every sign-off check except ``--early`` on the placed
database, which passed (exceptions, constrained and sdc). R18's full run
stays the last sign-off figures.
