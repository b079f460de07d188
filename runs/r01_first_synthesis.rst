=========================
R1 First full synthesis
=========================

``make synth`` at commit b339b58 (RTL of 8074322), eight lanes. Yosys maps
to the slow 1.08 V library with ABC's area script, and OpenROAD swaps every
flop for its scan version (``flow/scan.tcl``).

.. list-table:: Whole block (``build/synth/cells.rpt``)
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - clock gates
     - macros
     - area um2
   * - with scan flops, without synthesis buffers and ties
     - 49,110
     - 6,924
     - 10
     - 16
     - 815,852
   * - with scan flops, buffers and ties
     - 103,091
     - 6,924
     - 10
     - 16
     - 1,320,448

The flat netlist loses the unit prefix of its gates, so the breakdown by unit
comes from synthesizing each unit alone with the same library and a delay
target of 8.474 ns, without scan (``yosys`` with ``read_slang
--keep-hierarchy``, ``synth``, ``dfflibmap``, ``abc -D 8474``):

.. list-table:: By unit, without scan
   :header-rows: 1

   * - unit
     - cells
     - area um2
     - largest part
   * - ``u_filter``
     - 17,388
     - 331,109
     - eight lanes, 25,643 um2 each
   * - ``u_drain``
     - 10,295
     - 151,176
     - two drain paths, 54,001 um2 each
   * - ``u_input``
     - 5,652
     - 128,954
     - FIFO, 93,635 um2 (16 entries of 66 bits)
   * - ``u_config``
     - 3,345
     - 95,425
     - 1,363 configuration flops
   * - ``u_reset``
     - 47
     - 1,266
     -
   * - total
     - 36,727
     - 707,930
     -

The area is what the plan expected (0.70 mm2), but the count is over the
plan's estimate of 32,000 cells: 15% in the delay-mapped units and 53% in the
area-mapped block netlist, where ABC's area script builds the adders and
selects from more, smaller cells. The specification's planned size is
corrected to about 49,000 cells. We did not pad or cut anything; the locked
limit of 64,000 cells holds.

The outline follows from A = 815,852 um2 (``build/floorplan/outline.rpt``):
free area 1,773,592 um2, macros 2,124,490 um2, 20 um halo rings 568,691 um2,
L 4,466,773 um2, rectangle 2,858.88 x 1,908.90 um with a notch of 1,143.36 x
858.06 um, and 45.8% starting utilization of the free area. Every channel of
the plan fits (``build/floorplan/fit.rpt``): channels A and B 242.9 um high,
spine 344.5 um wide, drain channels 149.0 um, so DR-12's height check holds.
