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

``make eco-signoff`` in R24's checkout at commit 74d2803, which is b8d9516
with 6d9d68e (the ECO revision's views and the pending list) applied on top, from 18:39 to 20:33,
beside the base revision's sign-off run. The ECO revision's scan shift test
passed through all eight chains (chain 7 with 1,110 flops). The notch check
of its GDS failed as R24's did, on the same pSD polygon.

Verdict ``SIGNOFF FAIL kwdr_eco (not signed off): 28 passed; failed: rtl,
clocks; open: electrical``. The figures went to ``runs/signoff.csv``.

=========== ====== ===========================================================
check       result figure or what failed
=========== ====== ===========================================================
bench       pass   16 of 16; 2,048 cycles per tile
coverage    pass   lines 99.7%, branches 99.0%
mutants     pass   100% of all, 80% of control
gatesim     pass   24 of 24
equiv       pass   6 of 6, against the resynthesized patched RTL
frozen      pass   7 of 7: ports, pins, pin order, outline, clock tree and
                   placement, with 2 and 3 changes allowed by ``except``
rtl         fail   525 of 9,178 registers' next states and 316 of 4,256
                   macro inputs differ from the patched RTL, most outside the
                   drain paths (``u_input.control_word[0]`` first); 393 RTL
                   and 48 netlist registers have no partner
slack       pass   39 of 39; worst setup +0.061 ns, worst hold +0.020 ns
clocks      fail   the base revision's miss: ``write_address[5]`` of bank 0
                   1.079 ns after the mean
electrical  open   the base revision's misses, and each new ``group_halve``
                   flop at fanout 13 against 8
antenna     pass
drc, lvs    pass   no marker; 12 of 12
goals       pass   4 of 4: ``eco_cells`` 62 of at most 200, die area,
                   cycles, IR drop
=========== ====== ===========================================================

Every other check passes: lock, rebuilt (the ECO revision's views
committed from this run), design, size, structure, placement, grid,
crossings, macros, parasitics, corners, power, ir, routing, constrained,
exceptions and sdc.

The ``rtl`` failure has the same counts as E1 on R17's database. The
checker reads the patched tree's RTL with the same options as the base
revision's, whose ``rtl`` check passes on the same netlist outside the
drain paths, and ``equiv`` proves the ECO netlist equal to the netlist that
synthesis makes from the patched RTL. The unpartnered netlist registers
include ``u_input.g_log2[0].u_log2.table_base``, which the RTL computes
combinationally. We have not found the cause.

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

Trials: the rtl check on other netlist pairs
============================================

To find where the ``rtl`` failure comes from, we ran ``signoff run --only
rtl`` with scratch copies of the ECO configuration that differ only in
``design`` or ``database``, each in its own output folder, on R24's and
E2's databases, from 21:10 to 22:18 on the same day:

======================================= ======================== ==========================
RTL                                     netlist                  result
======================================= ======================== ==========================
base                                    R24 final                pass (R24's sign-off)
patched                                 E2 final                 fail, 525 registers (E2)
patched, with ``[[retimed]]`` naming    E2 final                 fail, 525 registers
the log2 ``index`` registers
patched                                 ECO synthesis (scan      pass, 6 of 6 in 222 s
                                        flops, no layout)
patched                                 R24 final                fail, 521 registers
base                                    E2 final                 fail, 529 registers
======================================= ======================== ==========================

The last two pairs really differ in the drain paths (``select_gain`` and
the new ``group_halve`` flops), and the checker then also reports
``u_input.control_word[0]`` as differing and leaves the log2 converters'
``table_base`` and ``table_step`` registers and most SRAM write registers
unpartnered, far from the change. E2's final netlist against the patched
RTL fails in the same way. The resynthesized netlist passes against the
same RTL, and ``equiv`` proves E2's final netlist equal to it, so by those
two proofs the final netlist matches the patched RTL. The checker's last
step shows the difference: in the passing runs it hands ABC a miter of about
24 KB with a conflict limit of 3,000, in the failing ones about 97 KB with a
limit of 100, so the registers that it cannot pair are decided before that
step. We have not found
what makes the checker fail to pair the drain registers on the final
netlist, and the row ``kwdr_eco:rtl`` stays open with this evidence.
