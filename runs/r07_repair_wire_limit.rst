==========================================
R7 Wire-length limit of repair at 1,000 um
==========================================

``make place`` and ``make global-route congestion`` at commit 7f47e97 (RTL
of 39800ec). R6d met timing but its placed utilization of 0.557 of the free
area failed the floorplan check's 0.55, because repair's 500 um wire-length
limit strung about 4,240 repeaters. The limit exists for the SRAM enables,
which synthesis merges into one register per group that drives macro pins
about 2 mm apart; 1,000 um still splits those nets.

.. list-table::
   :header-rows: 1

   * - figure
     - R6d (500 um)
     - R7 (1,000 um)
   * - clk WNS / TNS
     - +0.005 / 0 ns
     - +0.003 / 0 ns
   * - s_axis_aclk WNS
     - +2.203 ns
     - +2.073 ns
   * - slew, capacitance, fanout misses
     - 0
     - 0
   * - placed utilization of the free area
     - 0.557
     - 0.532
   * - total overflow
     - 12,193
     - 10,392
   * - over the turned buffers
     - 4,373
     - 3,907
   * - drain channels 0 and 1
     - 84 and 500
     - 76 and 413
   * - notch
     - 718
     - 870
   * - channel B
     - 782
     - 585

The first synthesis of the fixed RTL gives 58,309 cells and a cell area of
1,022,823 um2 with scan flops, so the outline grew with it to 2,999.04 x
1,999.62 um (notch 1,199.52 x 899.64 um) at 46.0% of the free area. The
floorplan check passes, and so does its failing demonstration.

The congestion map (``r07_congestion.png``) shows the remaining overflow in
four places: horizontal overflow over the turned buffers (FR-1, FR-2),
vertical overflow over the west bank column and the bank at the notch
corner, where nets between the input region and the channels cross banks
instead of taking the spine, the input group's channel, and the strip's east
end. Detailed routing was not started, since the rule is to start it only
with no overflow.
