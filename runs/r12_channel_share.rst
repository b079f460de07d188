===================================
R12 Channel B's share and Metal3
===================================

``make place`` and ``make global-route congestion`` at commit 42db5d3: R11's
stack, with channel B given 0.44 of the west leg's channel height (304 um)
and channel A 0.36 (248 um), and the global router's layer adjustments at
0.5 on Metal2 and 0.25 on Metal3 (0.15 on Metal4 and Metal5). RTL of
fcda638.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
     - R12 with Metal3 at 0.2
   * - clk WNS / TNS
     - +0.011 / 0 ns
     - +0.013 / 0 ns
     - +0.013 / 0 ns
   * - ``s_axis_aclk`` WNS
     - +2.266 ns
     - +2.389 ns
     - +2.389 ns
   * - slew, capacitance, fanout misses
     - 0
     - 1 (input buffer 2's ``A_ADDR[5]``, 0.67 of 0.60 ns)
     - 
   * - placed utilization of the free area
     - 0.528
     - 0.528
     - 
   * - total overflow
     - 3,809
     - 2
     - 2
   * - channel B
     - 847
     - 0
     - 1

The two overflowed gcells of R12 each hold one net in a gcell whose
horizontal capacity is zero, at a macro edge: ``u_filter.slot[140]`` at the
west edge of input buffer 1 (x = 1,102 um, y = 1,656 um) and one net at the
north edge of bank 2, the third of the west column (x = 634 um, y = 922 um). Neither is a
crowded region; the detailed router has real tracks there. The third column
is the same placement routed with Metal3 at 0.2 in a scratch checkout: no
gain, so the flow keeps 0.25.

The layout picture ``layout.png`` is R12's placement: bank complex and
input group in the west leg, the drain column and the stack of output
buffers in the long leg. Scan chains stitched on it: 1,158 flops on chain 0
(``s_axis_aclk``), 1,108 or 1,109 on chains 1 to 7.

Trial DRC of the output region
==============================

``make trial-drc`` on R12's placement: the kit's KLayout deck (without the
front-end and density tables) on a GDS clipped from the placed design, from
the notch line to the east edge and from buffer 1's lower halo to the notch
(1,791.84 to 2,986.56 um by 548.10 to 1,096.20 um). It reported 525 markers
and fails. Read by rule and cell:

* every cell-level marker lies in a clipped copy of a standard cell or of a
  grid via (cells named with a ``$`` suffix by the clip): the clip's lower
  edge runs through the drain column's rows, which the turned layout's clip
  did not, because its edges lay in halos;
* 2,048 ``metal1_pin_Offgrid`` markers lie on the SRAM layout's own pins, as
  in R2;
* the top-level ``NW.a``, ``NW.e``, ``pSD.a`` and ``pSD.e`` markers lie at
  or near the clip edges; 21 ``pSD.b`` markers lie inside the region, in the
  drain column and channel 0 of the placement, which has no fill cells yet;
  their cause was not read further;
* 50 markers each of ``M2.c`` to ``M5.c`` and 5 each of ``M2.a`` to
  ``M4.a`` at the top level lie at the clip edges; their cause was not read
  further.

So the trial says nothing against the stack, and nothing for it either: the
DRC of the routed and filled GDS in the full sign-off run is the judge of
DR-8.
