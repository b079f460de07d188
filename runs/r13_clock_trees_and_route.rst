=====================================
R13 Clock trees and the route stage
=====================================

``make cts`` and ``make route`` on R12's placement (commit 42db5d3 for the
trees; the route stage's script changed in the commits named below).

Scan chains and clock trees
===========================

``make stitch cts`` (9 minutes in all at six threads):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 8,916 in 8 chains: 1,158 on chain 0 (``s_axis_aclk``), 1,108 or
       1,109 on chains 1 to 7
   * - setup and hold after the trees, both corners, placement parasitics
     - met (no failing endpoint of 20,597 setup and 20,511 hold endpoints)
   * - hold buffers
     - 1,462 for 1,159 endpoints, shift paths included
   * - clock-leaf check of the drain paths (DR-6)
     - pass: 20 gain-select registers, each with a leaf of at most 7 sinks
       within 30 um
   * - SRAM clock lead over the capture registers, slow corner
     - 0.37 to 0.62 ns (``make clock-report``)
   * - port-register clock arrival, ``clk``, slow corner
     - 3.625 to 4.253 ns, mean 3.687 ns
   * - port-register clock arrival, ``s_axis_aclk``, slow corner
     - 1.693 to 2.200 ns, mean 1.723 ns

The clock-tree stage was rebuilt once from the same content before the route
stage (a stamp had moved while a shared script was briefly edited); the
rebuild again met setup and hold at both corners, and the route stage used
it. The figures above are from the first build.

Sign-off holds registers on port paths within 500 ps of their mean (with
macros). ``u_reset.core_out_enable``, which gates ``m_axis_tvalid``, sits in
the input region at 4.253 ns, 0.57 ns above the mean, on a leaf whose buffer
is 370 um away. The repair stage on the extracted routes
(``flow/post_route.tcl``) moves such a register to a free leaf near the
mean; tried on these trees it chose a leaf at 3.831 ns, 538 um away, and
moved the register there. SRAM capture registers keep their late leaves.

Route stage
===========

The first attempts of ``make route`` stopped for reasons of the flow, not of
the design. Each was changed and the stage run again:

============================================ ===========================================
attempt                                      outcome and change
============================================ ===========================================
hold repair on global routes                 over 25 minutes without ending: every hold
                                             buffer rerouted its neighbourhood; hold is
                                             now repaired on placement estimates (a15d1cb)
incremental global route after that repair   crashed in the router's callbacks during
                                             legalization; a fresh global route follows
                                             instead (a15d1cb)
antenna repair on global routes              first round over 25 minutes without ending;
                                             antennas are now repaired on the detailed
                                             routes in the next stage, from the written
                                             guides (631dd85)
10 rip-up rounds in both global routes       overflow 406 and 320, over the stage's limit
                                             of 10; the full 50 rounds are used again
============================================ ===========================================

With 50 rounds the stage's global routes overflowed by 11 and 9 gcells, all
of zero capacity at macro edges. On them, before repair, setup at the slow
corner read -2.425 ns (``u_filter.g_lane[1].u_lane.base[10]``, the lane
recursion); setup repair on global routes took it to -0.336 ns. After the
hold buffers and the fresh global route, the global-route estimate read
-1.984 ns setup and -1.222 ns hold at the slow corner and -1.002 ns hold at
the fast one (timing on global routes counts the clock nets' estimated
wires, which the trees were not built against); the extracted routes are the
judge.

Detailed route
==============

``make route`` with the route stage of a66349f (full rip-up rounds), twelve
threads, 71 minutes in all, of which 31 in detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow before detailed routing
     - 9 gcells (limit of the stage: 10)
   * - detailed-router violations by iteration
     - 30,273, 10,301, 8,619, 159, 3, 2, then 0 at the 25th
   * - router markers at the end
     - 0
   * - antenna violations (``check_antennas``)
     - 375 nets, 406 pins, left to the repair stage
   * - signal wire length
     - 6.01 m: Metal2 1.41 m, Metal3 2.44 m, Metal4 1.03 m, Metal5 1.13 m
   * - vias
     - 578,882

The stacked output region and the rest of the L route without a marker, so
the floorplan routes in detail. The repair stage on the extracted routes,
fill and GDS follow.
