==================================================
E2 The dark-halo ECO on R24's final database
==================================================

The ECO stages of commit 67b0573 (``flow/eco.tcl``, ``flow/eco_finish.tcl``)
on the final database of R24, the clean build, run by make in R24's
checkout beside the base revision's GDS and views (``make -j2 handoff
handoff-eco``), on four threads: synthesis of the patched RTL at 16:15
(beside the base revision's repair stage), the edit, placement and routing
from 17:54 to 18:24, hold and final database to 18:27, GDS at 18:30 and
the ECO revision's views at 18:31.

R24's RTL has no ``group_noise_index`` registers, so unlike E1 the ECO
removed no base register. The three gates that the new cones leave without
a load are the same as in E1 (``_129473_``, ``_129477_``, ``_137231_``),
since synthesis of the base RTL repeats exactly, and the ECO took out one
antenna diode on a net that it rerouted.

Edit
====

::

   changed registers  20      (select_gain of each path)
   new registers      2       (group_halve of each path)
   gates copied       42
   nets routed        97
   router markers     0
   antenna rounds     0
   drain region       1339.7 241.9 to 2979.8 922.3 um: density 38.5% before, 38.6% after

=================== ============================================ ========== =========================================
flop                leaf                                         sinks      chain
=================== ============================================ ========== =========================================
path 0 group_halve  ``clknet_leaf_7_u_drain.g_path[0]...``       3, now 4   7, between select_gain[8] and [6]
path 1 group_halve  ``clknet_leaf_14_u_drain.g_path[1]...``      4, now 5   7, between product_detail_low[6] and
                                                                            lookup_segment[11]
=================== ============================================ ========== =========================================

The new cells stand 0.4 to 15 um from their targets, the flops 34 and
41 um. Chain 7 has 1,110 flops after the ECO (1,108 before).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (base)
     - E2 (ECO revision)
   * - cells added (fillers apart)
     -
     - 62: 58 gates (18 of them inverters), 2 flops, 2 tie cells; none by
       the hold repair
   * - cells removed, moved, resized
     -
     - 4 (3 gates, 1 antenna diode), 0, 0
   * - fillers taken out, placed again
     - 121,496
     - 121,455; 92 removed and 65 placed differ from the base
   * - nets
     -
     - 62 new, 62 existing rerouted
   * - setup and hold, both corners (the stages' extraction)
     - met
     - met
   * - slack at the 20 ``select_gain`` flops, slow setup, worst
     - 2.526 ns
     - ``select_gain`` 1.486 ns; ``group_halve`` 2.999 and 3.379 ns
   * - drain region density (FR-7)
     - 38.5%
     - 38.6%

Refilled fillers do not count toward the ECO's 200 cells: they are not
logic, the ECO takes all of them out before it places its cells, and
``filler_placement`` puts them back. They are reported apart, as above.

A probe of three sign-off checks on the ECO revision before its full run
(``signoff run signoff/kwdr_eco.toml --only frozen,goals,placement``,
``build/signoff/eco_probe``) passed ``frozen`` (ports, pins, pin order,
outline, clock tree and placement, with 2 clock-tree and 3 placement
changes allowed by ``except``) and ``placement``, and gave ``eco_cells``
62 of at most 200.

The drain region before and after the ECO, with the ECO's cells in black
(``make image-eco``):

.. image:: e02_drain_before.png
.. image:: e02_drain_after.png

Sign-off
========

``make eco-signoff`` in R24's checkout at commit 74d2803 (the views of
both revisions and the pending list committed), from 18:39, beside the
base revision's sign-off run.

Trial: the ECO with the fanout step
===================================

The ECO revision's sign-off found each new ``group_halve`` flop driving 13
loads, against the kit's fanout limit of 8: the copied cones read it at 12
gates and the scan chain at one more. The ECO stage of bfd12b8 splits a new
net over the limit, seven of its farthest loads behind an ``sg13g2_buf_2``
at their centre. It ran on R24's final database in a scratch folder
(``flow/eco.tcl`` and ``flow/eco_finish.tcl`` called directly, four
threads, from 19:36 to 20:09)::

   added 62 cells, removed 4
   buffers for new nets over the fanout limit: 2
   nets routed        99
   router markers     0
   added and moved    64  (limit 200)

Setup and hold stayed met at both corners by the stage's extraction.
``signoff run --only electrical,frozen,goals,equiv`` on it passed
``frozen`` and ``equiv``, gave ``eco_cells`` 64, and failed ``electrical``
only on the base revision's own misses, with no fanout miss. ``goals``
reported an error for the figures that such a partial run does not
measure. No GDS, views or full sign-off run were made from this trial.
