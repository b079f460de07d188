=========================
R8 Shared knot lookup
=========================

``make place`` and ``make global-route congestion`` at commit fcda638, the
RTL with one shared knot and noise lookup in the drain (design review FR-1):
each drain path now sends its one-hot segment and noise select (41 wires)
and gets back two knots and a threshold (42 wires), instead of taking the
687 table bits.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R8
   * - clk WNS / TNS
     - +0.003 / 0 ns
     - +0.017 / 0 ns
   * - slew misses
     - 0
     - 5 (three on the scan-enable tree, two on an input buffer's address)
   * - total overflow
     - 10,392
     - 11,377
   * - over the turned buffers
     - 3,907
     - 5,114
   * - drain channels 0 and 1
     - 76 and 413
     - 80 and 642
   * - notch
     - 870
     - 1,028
   * - channel B
     - 585
     - 423

The narrower interface alone did not help, because the placer put the
lookup wherever the 687 table wires pulled it, so that its replies still
crossed the turned buffers. The next run (R9) holds the lookup's reply
registers in the strip between the two channels during global placement.
