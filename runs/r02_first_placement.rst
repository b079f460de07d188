====================================
R2 First placement and global route
====================================

``make place`` and ``make global-route congestion`` at commit b339b58. The
placement was legal and ``check_placement`` clean, the power grid passed
``check_power_grid`` with every SRAM supply pin joined, and the floorplan
check passed. Placement ran without timing repair.

Timing
======

::

  clk          WNS  -10.005 ns  TNS  -2756.513 ns  endpoints 6714
  s_axis_aclk  WNS    3.521 ns  TNS      0.000 ns  endpoints 1151

Grouped by start and end register (bit and lane indices folded), the misses
fall into three structural classes:

* ``u_drain.g_path[*].u_path.pick_base`` to ``knot_high``, -10.0 ns. The
  32:1 knot select from the 495-bit configuration bus in one cycle, behind a
  select that fans out to hundreds of mux inputs.
* ``u_filter.u_sequencer.slot`` to the lanes' ``base``, ``weight`` and
  ``luma``, -5 to -8.3 ns. One schedule register set drives the crossbar
  rotation and the pass's weight-table select across the whole bank area.
* ``u_drain.u_skid.spare_valid`` to ``u_input.u_fifo.head_word``, -6.3 ns.
  ``drain_idle`` enters ``core_idle`` and gates the FIFO pop across the die;
  the same register also drives about 650 stall enables in the drain.

Inside the lanes, stage A of the recursion loop (``base_delay`` to
``stage_rows``) missed by about 4 ns.

Congestion
==========

The spine and channels A and B route: 6, 5 and 13 overflowed gcells of
about 8,000 to 9,200 each, so DR-9's spine width holds. The output region
does not:

.. list-table::
   :header-rows: 1

   * - region
     - gcells
     - overflowed
     - overflow
   * - spine
     - 9,203
     - 6
     - 8
   * - channel A
     - 8,036
     - 5
     - 6
   * - channel B
     - 8,036
     - 13
     - 22
   * - drain channel 0
     - 2,254
     - 605
     - 1,149
   * - drain channel 1
     - 2,254
     - 650
     - 1,288

Each 149 um drain channel holds a whole drain path of about 5,000 cells and
receives the knot and noise tables (687 bits) besides the buffers' pins, and
routes from the upper west leg run along the notch line, where the turned
buffers abut it. The turned buffers themselves pass ``check_power_grid`` and
a trial DRC of the output region showed nothing on the vias, Metal4, Metal5
or TopMetal1; the only markers were cells cut at the clip edge and the SRAM
layout's own ``metal1_pin_Offgrid``, which the bare macro shows too. So DR-8
fails on pin access and routing, not on the grid.

Next
====

RTL: pipeline the knot select, take the stall enable off the drain datapath,
register the idle signals, give each lane its own copy of its controls and
rebalance the loop stages. Flow: timing repair at placement, and the drain
logic and its configuration registers moved out of the drain channels into
the strip under the turned buffers.
