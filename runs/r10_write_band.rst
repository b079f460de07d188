=================================
R10 Wider write-register bands
=================================

A trial on R9 (e95767c): the write registers of each output buffer spread
over a band under the whole buffer pair instead of under its drain channel
alone, as the fourth review's FR-5 suggested, because the band under the
channel was too small for its registers. ``make place`` and ``make
global-route congestion`` with only that change.

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - clk WNS / TNS
     - +0.040 / 0 ns
     - +0.020 / 0 ns
   * - total overflow
     - 4,424
     - 5,624
   * - over the turned buffers
     - 2,405
     - 3,214
   * - drain channels 0 and 1
     - 62 and 719
     - 73 and 839
   * - strip
     - 121
     - 334
   * - spine
     - 469
     - 293

Spreading the write registers under the buffers moved their cells away from
the channel mouths, but the write data still has to enter the channels, and
the wires now run sideways along the strip's top under the buffers and up
through the crowded mouths, so overflow rose in the strip, the channels and
over the buffers. The change was not kept; the flow stays at R9. FR-5 stays
open, to be met by a band that is deeper rather than wider.
