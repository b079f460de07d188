=================================================
R6 Output region, capture registers, test trees
=================================================

Four placement and global-route runs on the RTL of 6debd35, judged at
placement and at global route (``build/runs/R5`` to ``R8`` of that session;
the last one is the committed state dadd57e). Slack is at the slow corner
with ideal clocks.

Changes
=======

* SRAM capture registers. After global placement the script walks from each
  macro output pin to its wrapper's capture register and moves the register,
  its enable gate and its reset tie just outside the halo at the pin, before
  legalization. The worst SRAM read slack went from -0.465 ns to +0.61 ns
  without any early SRAM clock.
* ``test_mode`` and ``scan_en`` trees. Their case analysis is lifted for the
  first electrical repair, which then buffers them. The 13 slew misses on the
  clock gates' test enables went away.
* Turned output buffers. Metal5 straps now lie on eight VDD rows of each
  turned buffer and the VSS row next to each, with TopMetal1 stacks only onto
  those straps. Every supply pin keeps eight connections. The old grid had
  left ``VDD!`` of buffers 0, 1 and 2 without any connection, although
  ``check_power_grid`` passed. Free Metal5 tracks per 7.2 um gcell across a
  buffer rose from 6.9 to 15.9 of 17 on average.
* Drain channels. A 40% partial blockage over each drain channel during
  global placement, removed before legalization, and the output-buffer write
  registers held in a 40 um band below their channel.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk WNS / TNS ns
     - total overflow
     - over buffers
     - drain channels 0 / 1
     - notch
     - channel B
   * - R4
     - timing repair
     - -0.465 / -5.1
     - 17,290 (R2)
     - 12,613
     - 1,149 / 1,288
     - 1,191
     - 22
   * - R6a
     - capture registers, test trees, Metal5 straps
     - +0.076 / 0
     - 18,118
     - 12,603
     - 535 / 1,037
     - 1,000
     - 464
   * - R6b
     - R6a with the channel blockage, write and configuration registers
       held in the strip
     - +0.034 / 0
     - 32,208
     - 9,733
     - 14 / 1,425
     - 0
     - 19
   * - R6c
     - R6b on the netlist with ``SCE`` tied to ``scan_en``
     - +0.035 / 0
     - 35,181
     - 10,615
     - 5 / 1,276
     - 0
     - 69
   * - R6d
     - R6c without holding the configuration registers
     - +0.005 / 0
     - 12,193
     - 4,373
     - 84 / 500
     - 718
     - 782

Holding the configuration registers in the strip overflowed the strip by
about 18,000, so R6d leaves them to the placer. R6d meets the placed timing
target and has no slew, capacitance or fanout miss, but its placed
utilization is 0.557 of the free area, over the floorplan check's 0.55, so
CI failed on that check at dadd57e. The 500 um wire-length limit of repair
added about 4,240 repeaters (about 80,000 um2).

Diagnosis of the remaining overflow
===================================

Zero-rip-up routes on copies of the SRAM view showed that the global router
itself takes about three quarters of the Metal5 capacity over each turned
buffer, whatever the grid does: removing the turned buffers' grid shapes
changed Metal5 capacity by 0.2%, while removing only the macro's Metal4
obstruction raised it from 794,056 to 918,379 and cleared the horizontal
overflow there. The drop to 4,373 over the buffers came from less traffic
crossing them. What still crosses is drain logic of both paths mixed across
the two channels, since the flat netlist leaves gates without unit names and
a fence can hold only named registers. About 5,700 of R6d's overflow lies
outside the named regions, over the west bank column, the bank at the notch
corner and around the input group.

Open
====

* The output region still does not pass DR-8's pin-access proof at global
  route. The next steps are a per-path fence over each channel and the strip
  below it (drain paths kept as named modules in synthesis) and a detailed
  route trial of the region, to learn whether the detailed router uses the
  Metal5 tracks that the global router does not count.
* IR drop over the turned buffers with eight connections per pin is not
  checked yet.
