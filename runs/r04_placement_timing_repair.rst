===========================================
R4 Placement with timing repair, fixed RTL
===========================================

``make place`` on the RTL of 7199132 (filter controls registered per lane,
the loop's subtract moved out of the loop, the drain's knot select in two
stages, no stall enables in the drain, the idle path registered), with a
placement script that adds ``repair_design`` with a 500 um wire limit, then
``repair_timing -setup`` (200 passes) and ``detailed_placement``.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
   * - clk WNS / TNS
     - -10.005 / -2,756.5 ns
     - -0.465 / -5.141 ns (35 endpoints)
   * - s_axis_aclk WNS
     - 3.521 ns
     - 2.709 ns
   * - max-slew misses
     - 66 (SRAM ``A_MEN``, ``A_REN`` at 2.4 to 3.0 ns)
     - 13, none on SRAMs
   * - max-capacitance misses
     - 5
     - 3

Every remaining setup miss is an SRAM read: a macro's ``A_DOUT`` to its
wrapper's capture register (34 tile-bank paths at -0.465 ns, one output
buffer at -0.002 ns). The placer put the capture registers far from the
macro pins. The SRAM enable misses of R2 came from synthesis merging the
enable registers, so that one ``buf_2`` drove eight macro pins over about
2 mm; the wire limit in repair fixed them. The 13 slew misses are all on
``test_mode`` into the clock gates' ``SCE`` pins, because ``buffer_ports``
skips an input under case analysis.

Global routing of R4 was not finished when this record was written. The RTL
changes added area: the filter grew from about 358,000 to 482,000 um2 (a
second multiplier per lane for ``x * (1024 - w)``, and the pipeline
registers), and the drain from about 149,000 to 197,000 um2 (output queue
and select registers).
