=============================================
R31 Core inside the die, shapes off the edges
=============================================

Up to R30 the core was the die. The first and last rows' Metal1 rails had
their centre lines on the south and north edges, the cells at the row ends
drew their wells and implants past the west and east edges, and the
TopMetal1 straps' vias on the edge rows reached 0.63 um past the south and
north edges. On R30's hand-off GDS the new edge part of the outline check
(``scripts/check_outline.py``) lists 18 layers outside the die::

   FAIL  8/0 Metal1.drawing: 562 polygon(s) outside the die, within x 0.00 to 2182.08, y -0.22 to 1992.28
   FAIL  31/0 NWell.drawing: 618 polygon(s) outside the die, within x -0.24 to 2986.80, y 213.43 to 1992.45
   FAIL  126/0 TopMetal1.drawing: 274 polygon(s) outside the die, within x 29.80 to 2982.20, y -0.63 to 1992.69
   ...
   FAIL  18 of 35 layers hold shapes outside the die

R30's abstract gave the supply pins and every obstruction from
y = -0.63 um, because ``write_abstract_lef -bloat_occupied_layers``
obstructs every layer over the bounding box of all shapes.

Changes
=======

* ``flow/settings.tcl``, ``flow/outline.tcl``, ``flow/floorplan.tcl``
  (1074425, 3aa1657): the core is inset by 1.44 um (three sites) at the west
  and east edges and by one row (3.78 um) at the south and north edges.
  ``initialize_floorplan`` snaps the core's origin to the row grid
  (IFP-0028), so a smaller margin in y is not possible. The macros stand on
  the core's edges. ``flow/pdn.tcl`` is unchanged but for its comments: the
  rails, straps, vias and supply pins end at the core's edges, and the macro
  grid's Metal5 straps over the halos are clipped to the core.
* The two rows go out of channel A (248.5 to 241.0 um). Channel B and the
  input channel keep R30's heights, and every macro of the west leg keeps
  its offset to the rows. Two other splits were tried on the way (below).
* ``signoff/kwdr_power.toml`` follows the moved straps (``make
  power-sources``).
* ``scripts/layer_extents.py`` and ``scripts/abstract_outline.py``
  (4f7dd64): each layer's obstruction in the abstract is the extent of that
  layer's own shapes in the GDS, with the notch cut out, and the script stops
  if an extent leaves the die (``make abstract-extent-fault``).
* ``scripts/check_outline.py`` (was ``check_notch.py``) also fails on any
  shape or label outside the die; ``make outline-check-fault`` plants a
  Metal1 square across the west edge beside the Metal2 square in the notch.
* ``flow/electrical.tcl`` (this build's last change, below): delay cells for
  hold misses that the antenna stage leaves.

Floorplans that were not kept
=============================

* Every channel a share of the core's height: ``pdngen`` stopped with
  PDN-0179, a VSS rail without a via west of input buffer 0. The first row
  above bank 3's halo began 0.11 um above the halo's edge, where the bank's
  Metal5 straps end.
* Channels A and B at R30's heights and the input channel giving up the
  margins (130.5 um against R30's 138.1 um): the build reached the route
  stage, whose first global route overflowed by 103 in 63 gcells at the
  input channel's west mouth (x = 1,102 to 1,166 um, y = 1,649 to
  1,814 um; R30: none). It was stopped there, and the split above replaced
  it.

Build
=====

``make handoff gds`` in the main checkout from 06:27, from the floorplan on
(synthesis rerun by its stamp, since ``flow/settings.tcl`` changed, and
equal to R30's byte for byte), thread counts as the make files pin them.
The repair stage needed its third pass. Sign-off's ``slack`` check on that
first final database failed hold by -0.035 ns at the fast corner in both
modes on one endpoint, bank 1's ``B_ADDR[3]``, which the repair stage had
met and the antenna stage's reroutes lost (the electrical stage's own
extraction also gave -0.033 ns). The electrical stage now puts a delay cell
in front of every endpoint within 0.02 ns of a hold miss, as the repair
stage does, and ``make handoff gds`` redid it and the stages after it
(08:01 to 08:10).

Stage by stage against R30
==========================

Figures from each stage's own reports of R30's and R31's builds.

=============================================== ============================= =============================
stage, figure                                   R30                           R31
=============================================== ============================= =============================
floorplan: core                                 the die                       1.44 / 3.78 um inside it
floorplan: free area, utilization of it         2,185,923 um2, 45.9%          2,163,430 um2, 46.4%
floorplan: channel A, B, input channel          248.5, 303.7, 138.1 um        241.0, 303.7, 138.1 um
placement (floorplan check): start, placed      0.459, 0.528                  0.464, 0.528
placement (global placer's utilization)         65.6%                         66.2%
clock trees: clk port registers' mean, slow     2.563 ns                      2.547 ns
clock trees: hold buffers                       623                           678
first global route: overflow                    0                             0
first global route: worst clock pin slew, slow  0.993 ns                      1.344 ns
global route: setup, slow                       -0.099 ns, 28 endpoints       met
global route: hold, slow / fast                 -0.880 / -0.709 ns            -1.116 / -0.905 ns
route: router markers, antenna nets             0, 372                        0, 333
repair: passes, hold delay cells                2, 6                          3, 3
repair: setup before its first pass             -0.136 ns, 8 endpoints        +0.130 ns
antennas: rounds, nets left                     2, 0                          3, 0
electrical stage                                one driver resized            two pin buffers, two hold
                                                                              delay cells
delay cells in the final netlist                876                           957
=============================================== ============================= =============================

The worst clock pin slews at global route are on the branch round the west
bank column (lane 5's gated clock and ``clknet_5_0_0_clk_regs``), as in R30;
sign-off's clock pin slew at the registers is the measure (below).

Outline and views
=================

``make outline-check`` on R31's hand-off GDS::

   PASS  no shape on any of 35 layers lies in the notch
   PASS  no shape on any of 35 layers lies outside the die

The abstract (views/kwdr.lef, 3458df5) obstructs Metal1 from
x = 1.44 um and y = 3.56 um, Metal3 and Metal4 from the die's edges where
the pins are, and TopMetal1 from y = 3.15 um. The supply pins run from
y = 3.56 um to 1,988.91 um (VDD) and 1,988.50 um (VSS).

Sign-off in the main checkout
=============================

With R31's and E7's views committed (3458df5, 36ceafa) and the pending row
of 3ab5d37, ``make signoff`` ran both revisions' own checks and ``signoff
run --record`` on both configurations side by side, from 08:36 to 09:29::

   SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN kwdr_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

Own checks: all pass on both revisions (floorplan check 71 items, four-state
reset, scan shift through all eight chains of both final netlists, clock
leaves, clock reports with the port registers held to 0.5 ns, outline check
with no shape in the notch or outside the die, ``make eco-cones`` with no
cone that differs).

======================================== =============================== ===============================
check or figure                          R30 (R30's record)              R31
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
setup slack (slow, func)                 +0.016 ns                       +0.222 ns
hold slack (worst, fast)                 +0.017 ns                       +0.021 ns
clocks: clk port skew, slow / typ / fast 0.301 / 0.187 / 0.194 ns        0.208 / 0.111 / 0.130 ns
clock latency, slow (``clocks``)         --                              2.644 ns
clock pin slew                           103.3 ps                        114.9 ps
IR drop                                  0.72% VSS (8.64 mV), 0.21% VDD  0.95% VDD (11.3 mV), 0.45% VSS
                                                                         (5.4 mV)
power, sustained workload                154.6 mW                        154.8 mW
DRC, LVS                                 3 of 3 (2,334 s), 12 of 12      3 of 3 (2,560 s), 12 of 12
die area                                 5,949,407 um2                   the same
core area (sign-off's figure)            5,949,407 um2                   5,921,110 um2
cell area                                1,264,025 um2                   1,265,377 um2
wire length                              5.973 m                         5.952 m
rebuilt                                  3 of 3                          3 of 3
======================================== =============================== ===============================

Setup slack is back to +0.222 ns: the route stage's global route met setup
at the slow corner where R30's missed by 0.099 ns, and the
configuration-write path that bound R30 is not the worst one. The worst IR
drop moved from VSS to VDD, at output buffer 0's capture registers below
the notch (2,918, 884 um), 0.95% against the block's goal of 1.5%. The
straps there end below the notch line as before; the drop was not chased
further.

Release runs and the fresh clone
================================

At e76443c (views, pending row and ``runs/signoff.csv`` of the runs above),
``signoff run signoff/kwdr.toml --release -j 3`` and ``signoff run
signoff/kwdr_eco.toml --release -j 3`` ran side by side, each in its own
output folder, from 10:10::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL kwdr_eco (not signed off): 31 passed; failed: rtl; not applicable: levels, faults

The ECO revision fails only on the pending ``rtl`` row, which does not hold
under ``--release``. Both runs note that the kit's extra DRC rules were not
run for a release of over 10,000 cells.

``git clone`` of the main checkout at 36ceafa into a new folder, whose
``build/`` started empty, and ``make signoff`` there from 08:37 to 11:09::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl; not applicable: lock, levels, faults, record

``rebuilt`` passed 3 of 3 on each revision, the own checks of both passed
(``make eco-cones`` among them), and the clone's ``runs/signoff.csv`` is
equal to the main checkout's. ``lock`` has nothing to compare in a clone
without locked copies beside it; it passes in the main checkout.


