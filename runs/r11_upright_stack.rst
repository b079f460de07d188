==================================
R11 Output buffers in one stack
==================================

``make place`` and ``make global-route congestion`` at commit 6a2dee2: the
four output buffers stand upright against the east edge as two facing pairs
around horizontal drain channels, and the drain logic has a 370 um column
between the east bank column and the stack. The write registers and the
shared lookup are no longer held in place. RTL of fcda638, synthesis as in
R9.

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (turned buffers)
     - R11 (stack)
   * - clk WNS / TNS
     - +0.040 / 0 ns
     - +0.011 / 0 ns
   * - ``s_axis_aclk`` WNS
     - 
     - +2.266 ns
   * - slew, capacitance, fanout misses
     - 0
     - 0
   * - placed utilization of the free area
     - 0.530
     - 0.528
   * - density of the output region's rows
     - 
     - 0.434
   * - total overflow
     - 4,424
     - 3,809
   * - output region (buffers, channels, strip or column)
     - 3,307
     - 3
   * - channel B
     - 40
     - 847
   * - spine
     - 469
     - 8

The output region is clear: upright, the buffers' Metal2 pins face the
channels on their own vertical tracks, and Metal5 crosses the buffers
horizontally. The overflow moved into the west leg. 123 nets between the
input channel, channel B and channel A whose pins all lie west of the spine
were routed straight across the west bank column's banks in rows 2 and 3,
where nothing can run vertically, instead of around through the spine; the
rest is horizontal overflow in channel B just west of the spine. The map is
``r11_congestion.png``.

Global-route trials on R11's placement
=======================================

Only the layer adjustments and the number of rip-up rounds changed
(``flow/global_route.tcl`` run from a scratch copy).

========================= ============== ==============================
Metal2, Metal3 adjustment rip-up rounds  total overflow
========================= ============== ==============================
0.65, 0.5 (R11)           10             3,809
0.5, 0.3                  10             482
0.5, 0.3                  30             1,146
0.5, 0.25                 10             147
0.5, 0.2                  10             107
========================= ============== ==============================

With more Metal2 and Metal3 tracks the nets across the banks found their
way through the spine, and what was left lies only in channel B between
x = 482 and 677 um, the mouth where everything for the west half of the
channel leaves the spine: bank read data, the input buffers' lane words,
bank write words and lane registers. More rip-up rounds made it worse. The
next run (R12) gives channel B a larger share of the west leg's channel
height and keeps Metal2 and Metal3 at 0.5 and 0.25.
