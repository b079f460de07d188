=====================================================
R36 Derived outline, east input column at the notch
=====================================================

R36 builds the base revision in the outline that R35 derived (2,908.80 x
1,942.92 um, notch 1,163.52 x 873.18 um), with the east column of input
buffers against the notch line (3acc51a, R35's record). It reached a final
database, GDS and hand-off views at 9a1cef7's flow with two slew misses
left, and was not signed off. This record says how far it came and what is
left.

Floorplan and placement
=======================

``build/floorplan/fit.rpt``, every group above its least figure:

============================ ========= ========
group                        R36 um    least um
============================ ========= ========
channel A height             223.26    100
channel B height             282.11    100
input channel height         128.23    70
spine width                  372.86    240
drain channel height         140.30    100
drain logic column width     337.60    200
gap between input columns    225.07    40
============================ ========= ========

The utilization check on the floorplan database::

      core area                         4613689 um2
      macros and halos in the core      2498205 um2 (16 macros)
      free area                         2115484 um2
      standard cells                     968799 um2 (53754 cells)
      tie cells, not counted              76263 um2 (10508 cells)
   pass  starting utilization 0.458 of the free area, target 0.46 +- 0.01

The placed database passed ``scripts/check_floorplan.tcl`` (placed
utilization 0.526 of the measured free area, output region density 0.470).
Placement: clk WNS +0.048 ns, ``s_axis_aclk`` +3.767 ns (ideal clocks). The
tree stage met setup and hold at both corners after 669 hold cells, and put
the port registers' mean at 3.354 ns (``clk``) and 1.458 ns
(``s_axis_aclk``).

Route and repair
================

The route stage's first global route overflowed nowhere (no congestion
report; R35: 2,755), and detailed routing ended with 0 router markers and
302 antenna nets for the antenna stage. Setup at global route was -3.038 ns
before repair and -0.112 ns on 55 endpoints after it; slew and capacitance
were repaired there.

The repair stage ran its three passes (7 hold cells in the first, none
after). Each pass left one setup miss, -0.130 ns at
``u_input.u_fifo.head_word[4]``: the FIFO read multiplexer's last gate, a
``sg13g2_a22oi_1`` at (221.8, 1,701.0) um that has no larger drive, drove
0.158 pF to the register at (781.9, 1,712.3) um, 560 um east in the open
rows between the input columns, with 2.05 ns of slew. Sizing found nothing
(``no larger drive helps any failing endpoint``).

The antenna stage left one net after three rounds and after six:
``net16034``, whose SRAM pin ``A_ADDR[6]`` of bank 6 kept a cumulative
Metal3 ratio of 335 against 200, since each round's diode joined the net
above Metal3.

Electrical stage
================

The electrical stage gained two repairs (2b57e4b): a buffer beside a gate on
a failing setup path whose edge is slower than 1 ns, and a buffer beside an
SRAM pin that ``check_antennas`` still reports. On the antenna stage's
database it started from setup -0.100 ns (one endpoint) and fast hold
-0.041 ns (six endpoints, 24 within the 0.02 ns margin), and inserted one
setup buffer, one antenna buffer and 24 hold cells; legalization moved
their neighbours, and 127 nets were rerouted. Its incremental global route
ended congested (``GRT-0115``) in every try:

================================== =========================================
try                                result of the first pass
================================== =========================================
repair stage's guides              diode round refused by the detailed
                                   router (``DRT-0352``), also with
                                   ``grt::set_allow_congestion 1``
no guides, diodes with             routed, 0 markers, 0 antenna nets; 37
``-allow_congestion``              slew misses up to 6.7 ns, setup -1.403 ns
repair stage's guides, diodes with routed, 0 markers; 37 slew misses, setup
``-allow_congestion``              -1.460 ns on 4 endpoints (c5ea564)
================================== =========================================

The worst path of the second try runs from lane 5 into bank 3's
``write_word[3]``: its hold cell stood at (802, 1,096) um, and the net from
its driver at (849, 684) um came out at 0.662 pF, several times the
straight distance, and the other misses lie on nets in the spine between
the bank columns (x = 850 to 910 um, y = 580 to 690 um). The rerouted nets
take long detours where the spine is full.

A global route of the antenna stage's database over the repair stage's
guides, with no edit, ended without congestion. The edits' legalization had
moved the new cells' neighbours, whose nets (the scan enable's fanout
buffers among them) were rerouted with the new ones. A scratch run of the
same pass with every unchanged cell locked during legalization rerouted 26
nets, still with ``GRT-0115``, and met setup and hold at both corners on
its own extraction, with two slew misses left. The stage now locks every
cell that keeps its master (9a1cef7). Its first pass on R36 then gave the
same: setup and hold met, two slew misses, the worst 5.0 ns at the input of
the hold cell ``electrical_hold_14``, for the next pass.

Its second pass found no larger drive for ``_137753_`` (``sg13g2_nand2_1``),
which drives that hold cell, and changed nothing, so the stage ended after
two passes with the two misses, and the finish stage wrote the final
database and the GDS (``runs/r36_layout.png``, ``make image-final``'s
picture of it):

.. image:: r36_layout.png

Partial sign-off
================

``signoff run signoff/kwdr.toml --only slack,clocks,electrical,antenna,routing
-j 6`` in its own output folder, on R36's final database::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst electrical_hold_1421556/A 4.618 ns (at most 2.507), _137753_/Y 4.507 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _137753_/Y 482 fF (at most 300)
   PASS  slack        39 of 39 items passed
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.50994 ns (at most 0.5), u_drain.u_skid.out_data[30]$_DFFE_PN0P_/CLK at 3.96, mean 3.45; 4 of 71 port registers over
         fail slew/func/typ_1p20V_25C: 169.65 ps (at most 150), u_reset.core_out_enable$_DFF_PN0_/CLK; 1 of 8912 pins over
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=5.5032e+06 period_ns=8.474 setup_slack_ns=0.077391 hold_slack_ns=0.02041

(The electrical and clock items are cut to one line each per failing
kind; the shift-mode and other-corner lines name the same pins.) Setup
+0.077 ns and hold +0.020 ns are met at every corner and mode. Three
items fail:

* The hold cell ``electrical_hold_14`` in front of bank 6's
  ``write_word[7]`` (0.010 ns of hold slack before it, inside the stage's
  0.02 ns margin) stands far enough from its driver that the driver's net
  came out at 482 fF; a ``sg13g2_nand2_1`` with no larger drive that
  clears it.
* ``clk`` port skew 0.510 ns against 0.5: ``u_drain.u_skid.out_data[30]``
  at 3.96 ns against the mean of all ``clk`` registers, 3.45 ns. The flow's
  port-register balance measures against the port registers' own mean (the
  weakness listed since R34).
* A clock pin slew of 169.65 ps at the typical corner on
  ``u_reset.core_out_enable``.

None of these was worked on further in this session.

Hand-off SDCs
=============

``make handoff`` wrote the views from R36's final database into
``build/handoff`` (not committed: release 1.4's stay in views/).
``make handoff-sdc-check`` on them: both clocks defined and propagated in
``kwdr_func.sdc`` and ``kwdr_shift.sdc`` (0 failed each). ``make
handoff-sdc-fault``: the flow's own SDCs read alone with R36's hand-off
netlist report ``clk`` and ``s_axis_aclk`` ideal in each mode, and only
those, as release 1.4's copies did. The same target with ``HANDOFF_OUT``
pointing at a folder holding the flow's SDCs under the hand-off names
failed with exit 2. Before the commit of this record the two targets
named an empty folder (``/kwdr.v``), since flow/backend.mk defined them
ahead of ``HANDOFF_OUT``; they now follow it.

