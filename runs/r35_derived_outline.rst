=====================================================
R35 Outline derived from the floorplan's free area
=====================================================

The outline script took the free area as the core less the macros less one
whole 20 um halo ring for each macro (568,691 um2). The floorplan puts twelve
macros on a core edge or against the notch, where part of the ring lies
outside the core or in the notch, and puts back-to-back macros one halo
apart, where the rings overlap. Measured on the floorplan, release 1.4's
outline left 2,292,929 um2 free, and the starting utilization was 42.3%,
not 46%. R35 derives the outline from the free area of the floorplan that is
built, and rebuilds the base revision in it. Its first global route
overflowed; R36 is the build that follows.

Changes (40b5745)
=================

* ``flow/macro_plan.tcl`` holds the macro placement of the floorplan as a
  proc and measures the free area: the core (the L inside the core margins)
  less the union of the macro-plus-halo boxes clipped to it. The outline
  script places the macros on every outline it tries and takes the smallest
  whose free area reaches A / 0.46; the floorplan places them on the same
  boxes.
* ``scripts/check_utilization.tcl`` (in ``make check``) measures the core,
  the notch blockage, the macros' boxes and halos and the standard cells on
  the floorplan database and reads none of the outline script's figures.
  Tie cells are counted apart: the floorplan's tie repair gives each tied pin
  a tie cell of its own (10,508 cells, 76,263 um2), where synthesis has two.
* ``scripts/check_floorplan.tcl`` measures the placed utilization over the
  free area of its own database (``scripts/free_area.tcl``).
* The hand-off copies of the SDCs propagate both clocks without the flow's
  condition (``scripts/handoff_sdc.py``, ``make handoff-sdc-check``).

The derived outline (``build/floorplan/outline.rpt``)::

   cell area A (scan flops)              968813 um2
   free area A / 0.46                   2106116 um2
   derived rectangle                2908.80 x  1942.92 um (265 tries)
   derived notch                    1163.52 x   873.18 um
   derived die area                     5651566 um2
   derived free area (in the core)      2107031 um2, utilization 46.0 %

The synthesis equals release 1.4's (968,813 um2, 53,756 cells with the two
ties).

Utilization check
=================

The check on release 1.4's floorplan database, built in this checkout from
f92c98f (the flow of v1.4) before the change::

      core area                         4799587 um2
      macros and halos in the core      2506658 um2 (16 macros)
      free area                         2292929 um2
      standard cells                     968799 um2 (53754 cells)
      tie cells, not counted              76263 um2 (10508 cells)
   FAIL  starting utilization 0.423 of the free area, target 0.46 +- 0.01

On R35's floorplan database it passed at 0.460. The failing demonstrations
of ``make check-fault`` on R35's floorplan database (both fail on that line
alone)::

   core_widened  free area 2665136 um2   FAIL  starting utilization 0.364
   cells_added   standard cells 1007582 um2   FAIL  starting utilization 0.478

Placement and global route
==========================

Placement met timing (clk WNS +0.027 ns, ``s_axis_aclk`` +3.763 ns, ideal
clocks). The tree stage inserted 728 hold cells. The route stage's first
global route (50 rip-up rounds) ended with 2,394 overflowing gcell records
and a total overflow of 2,755; the run was stopped there, before detailed
routing, which the route stage refuses above 10. ``runs/r35_congestion.png``
is the congestion map (``make congestion`` on the route stage's report):

.. image:: r35_congestion.png

By macro under the overflowing gcell's centre:

=============================== ===========
where                           overflow
=============================== ===========
over bank 7                     1,113
over input buffer 3             676
over input buffer 1             629
outside the macros              335
over bank 6                     2
=============================== ===========

Nearly all of it lies on gcells of zero capacity over three macros, vertical
over bank 7 and horizontal over the east input buffers. The nets there are
configuration nets (table and curve registers and their clock leaves),
crossbar slots and repair buffers. Their pins lie on both sides of bank 7:
just above its halo at y = 1,428 to 1,460 um and just below it at y = 1,088
to 1,160 um, at x = 1,680 to 1,695 um beside the notch line. The placement
picture shows configuration cells in the rows between the east input
buffers' halo and the notch line (x = 1,496 to 1,745 um, 249 um wide), a
pocket above bank 7 that opens only to the input group. A wire from there to
channel B must go round bank 7 through the spine. Release 1.4's outline had
the same pocket and routed; the derived outline's spine is 372.86 um wide
against 409.34 um and every channel is 4% lower.

Trials
======

Each a placement of its own and the trial global route of ``make
global-route`` (10 rip-up rounds), in checkouts of their own with the same
thread counts:

=============================================== ========== =============
placement                                       overflow   clk WNS, ns
=============================================== ========== =============
R35 as built                                    342        +0.027
soft placement blockage over the pocket         458        +0.081
east input column against the notch line        30         +0.048
=============================================== ========== =============

The trial route's overflow lies elsewhere than the full route's (R35's
trial: 210 in the output buffers' region), so it compares placements, not
the final figure. With the east column against the notch line the pocket is
gone, the input channel opens in the middle into the spine, and the 30 that
remain are one net along the zero-capacity gcells at the west edge beside
bank 3. That floorplan is taken (3acc51a) and built as R36. The derived
outline stays 2,908.80 x 1,942.92 um, since the east buffers' outer halo now
lies in the notch: the free area is 2,115,484 um2 and the starting
utilization 45.8%.
