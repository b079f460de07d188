=====================================================
R24 Clean build with the repair stage before antennas
=====================================================

A build from an empty folder (``build/`` linked to a local cache folder)
in a second checkout. Thread counts as the make files pin them: synthesis
and placement 8, stitch and trees 6, route, repair and antennas 12, the
ECO stages 4.

The build ran in two make invocations, because the repair stage was
rewritten while the route stage ran:

- ``make route`` at c763785, 15:15 to 16:51: synthesis, floorplan,
  placement, scan stitching, clock trees (with the dummy loads next to
  their drivers, ac4e8db, and the 300 um port-register reach, 5ed3252) and
  the route stage.
- ``make -j2 handoff handoff-eco`` at 634b976 from 16:53. No input of the
  stages up to the route stage differs between the two commits, so their
  stamps held and make went on from the routed database: repair stage,
  antenna stage, final database, GDS and views of the base revision, and
  the ECO revision's stages beside them.

Repair stage
============

Since 0f7a6d1 the repair stage on the extracted routes reads the route
stage's database and guides, and the antenna stage follows it. Setup is
mended by gate sizing (``flow/setup_sizing.tcl``), because
``repair_timing -setup`` stops on the routed database with RSZ-0074 (see
R22's record, with the correction). A port register that no leaf near the
mean can take goes to a trunk net (``flow/port_trunks.tcl``).

::

   setup before repair: worst -0.646 ns at 8 endpoints
   worst setup slack after 0.027 ns, 0 failing endpoints, 14 gates resized
   hold delay cells: 9 in 2 rounds
   rerouting 63 nets
   router markers                0
   antenna violations to repair  374

The sizing step's report (``build/post_route/setup_sizing.rpt``) ends::

   pass 0  fanout15496     sg13g2_buf_1 -> sg13g2_buf_4   u_filter.weight_table[20]$_DFF_P_/D 0.357 ns
   worst setup slack after 0.027 ns, 0 failing endpoints, 14 gates resized

The hold repair stopped within its margin (RSZ-0064) at -0.084 ns, and
9 delay cells in two rounds took the rest, most of them before the scan
inputs of lane 3's read-crossbar selects.

Stage times
===========

=============================== =========== ==========================================
stage                           wall time   notes
=============================== =========== ==========================================
synthesis with scan flops       2 min
outline, floorplan, grid        0.2 min     45.9% of the free area
placement                       5 min       setup -0.133 ns (clk), ideal clocks
scan stitching                  2 min
clock trees                     7.5 min     setup and hold met, 677 hold buffers
route                           79 min      overflow 7, 0 router markers
repair on the extracted routes  27 min      beside the ECO synthesis; see above
antennas                        31 min      374, 14, 1, 0 antenna nets
fill, final database            3 min       setup and hold met at both corners
GDS, hand-off views             5 min
=============================== =========== ==========================================

Results
=======

Figures from the stages' own reports (slow corner unless named).

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - R24
   * - placed setup, ideal clocks
     - -0.133 ns
     - -0.133 ns (the same placement)
   * - hold buffers after the trees
     - 689
     - 677
   * - worst clock-pin slew on the extracted routes before the repair stage
     - 1.885 ns (a dummy-load spur)
     - 1.053 ns (``clksplit_79/A``)
   * - global-route overflow, router markers
     - 9, 0
     - 7, 0
   * - setup on the extracted routes before the repair stage
     - -0.695 ns, 8 endpoints
     - -0.646 ns, 8 endpoints
   * - setup after the repair stage
     - not repaired
     - +0.027 ns (14 gates resized)
   * - hold before the repair stage, slow and fast
     - -1.405, -1.048 ns
     - -0.972, -0.802 ns
   * - hold after the repair stage, slow and fast
     - (stopped)
     - met, -0.001 ns at 1 endpoint
   * - antenna nets in the antenna stage's rounds
     - 344, 9, 1, 0 (before the repair stage)
     - 374, 14, 1, 0 (after it)
   * - final database, setup and hold at both corners (the stage's extraction)
     - not reached
     - met
   * - design area (final database)
     - not reached
     - 3,390,332 um2, 57% of the die

Port registers
==============

The repair stage moved two registers to leaves near the mean and one,
``s_axis_tready``, to a trunk net (``clksplit_13_net``, 199 um away, the
register moved next to its buffer). Two stayed off the mean by the
stage's own measure, with no free leaf or trunk net near the mean within
300 um:

::

   clk          port registers 71, mean slow arrival 2.708 ns
     u_filter.g_bank[0].u_bank.write_address[5]$_DFF_P_/CLK   3.769 ns: no free leaf near the mean within 300 um
   s_axis_aclk  port registers 70, mean slow arrival 1.285 ns
     u_input.u_fifo.entry[0][11]$_DFFE_PP_/CLK                1.823 ns: no free clock net near the mean within 300 um

``entry[0][11]`` sits with ``s_axis_tready`` at the east end of the input
stage, on a branch that the tree stage's split buffers (``clksplit_13``,
``clksplit_1``) make two stages deeper than the rest of ``s_axis_aclk``.

Sign-off
========

``make signoff-base`` in R24's checkout at b8d9516 (R24's views and the
pending list committed, no flow file changed since 634b976), from 18:14
to 20:05: the own checks, then ``signoff run signoff/kwdr.toml --record
-j 8``. A first start at 82913b6 was stopped after 12 minutes, when its
antenna check failed only on the pending row for antennas, which had
nothing left to cover; the antenna and slack rows were removed and the
run started again.

Own checks (``build/own_checks.log``): floorplan and utilization, four-state
reset, scan shift through all eight chains of the final netlist, the
clock-leaf check and both clock reports pass; the notch check fails::

   FAIL  14/0 pSD.drawing: 1 polygon reaches 0.070 um into the notch, within x 1791.84 to 1791.91, y 1096.20 to 1096.38

Verdict ``SIGNOFF FAIL kwdr (not signed off): 28 passed; failed: clocks;
open: electrical``. The figures went to ``runs/signoff.csv``.

=========== ====== ===========================================================
check       result figure or what failed
=========== ====== ===========================================================
bench       pass   15 of 15; 2,048 cycles per tile
coverage    pass   lines 99.7%, branches 99.0%
mutants     pass   100% of all, 80% of control (survivors in the report)
gatesim     pass   22 of 22
equiv, rtl  pass
antenna     pass
slack       pass   39 of 39; worst setup +0.059 ns (func, slow), worst hold
                   +0.020 ns (fast)
clocks      fail   port skew: ``u_filter.g_bank[0].u_bank.write_address[5]``
                   at 3.77 ns against a mean of 2.691 ns on ``clk`` (slow),
                   1.079 ns against 0.5; 0.763 typical, 0.573 fast; the
                   same in shift mode against 0.6
electrical  open   slew over the SRAMs' limit at ``A_ADDR[3]`` of bank 1
                   (0.732 ns against 0.595, slow) and ``A_ADDR[5]`` of input
                   buffers 1 and 0; 301.7 fF against 300 at
                   ``u_filter.u_output.g_buffer[1].low_pixel[1]``
ir          pass   0.65% (7.8 mV) worst static drop, 154.2 mW
drc         pass   3 of 3, no marker (6,293 s)
lvs         pass   12 of 12
goals       pass   3 of 3: die area 5,949,407 um2, 2,048 cycles, IR within
                   1.5%
=========== ====== ===========================================================

Every other check passes: lock, rebuilt (the views committed from this
build), design, size, placement, structure, grid, crossings, macros,
parasitics, corners, constrained, exceptions, sdc, power and routing.

Causes and what came after
==========================

- ``clocks``: ``write_address[5]`` of bank 0 ends scan chain 2, so it
  drives ``scan_out[2]`` and counts as a port register. Its branch passes
  ``clkbuf_5_0_0_clk_regs``, a ``sg13g2_buf_8`` on 0.56 pF, whose two
  loads ``clkbuf_7_0_0`` and ``clkbuf_7_1_0`` see 1.0 ns of slew; the
  second then takes 0.94 ns. The repair stage found no free leaf or trunk
  net near the mean within 300 um. ad316b5 sizes the drivers of slow clock
  nets at the tree stage (placement estimates, above 150 ps; 20 buffers on
  R24's tree database in a scratch session) and again on the first global
  routes (above 300 ps).
- ``electrical``: the three address nets run 0.35 pF of wire from a
  ``sg13g2_buf_8`` or an ``sg13g2_o21ai_1``, and the repair stage repaired
  no slew or capacitance. a83affe adds that step (driver sizing, or a buffer
  beside the macro pin); on R24's final database, in a scratch session, it
  cleared all four by the flow's count.
- The notch: the row just below the notch ran up to the notch line, and its
  last filler's implant crossed it. c4152d0 ends that row one site short too.

None of the three fixes is built; they change the floorplan, the tree stage
and the repair stage, so the next build starts from the floorplan.
