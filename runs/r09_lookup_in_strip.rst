=================================
R9 Lookup registers in the strip
=================================

``make place`` and ``make global-route congestion`` with the shared lookup's
reply registers held in the strip under the two middle output buffers,
between the drain channels, during global placement (``flow/place.tcl``,
section Shared lookup) at commit e95767c, RTL of fcda638.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R8
     - R9
   * - clk WNS / TNS
     - +0.003 / 0 ns
     - +0.017 / 0 ns
     - +0.040 / 0 ns
   * - slew, capacitance, fanout misses
     - 0
     - 5
     - 0
   * - placed utilization of the free area
     - 0.532
     - 
     - 0.530
   * - total overflow
     - 10,392
     - 11,377
     - 4,424
   * - over the turned buffers
     - 3,907
     - 5,114
     - 2,405
   * - drain channels 0 and 1
     - 76 and 413
     - 80 and 642
     - 62 and 719
   * - notch
     - 870
     - 1,028
     - 28
   * - channel B
     - 585
     - 423
     - 40
   * - spine
     - 5
     - 11
     - 469
   * - strip
     - 1
     - 0
     - 121

Holding the lookup between the channels drew the configuration tables and
the lookup's selects into the strip, so the 687 table wires stay there and
only the narrow reply buses enter the channels. Overflow fell to about 43%
of R7, and the notch and channel B are nearly clear. What remains is
vertical: 1,334 of the 2,405 over the buffers, 719 in drain channel 1 and
395 in the spine. Drain channel 1 carries both its own buffers' pins and the
replies of path 1, and its north end is closed by the notch, so everything
enters from the strip. The spine now also carries the configuration write
bus from the input region to the strip.

The congestion map is ``r09_congestion.png``. Detailed routing was not
started, since overflow remains.
