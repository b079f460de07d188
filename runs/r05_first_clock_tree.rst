=====================
R5 First clock trees
=====================

Scan stitching and clock tree synthesis (``flow/stitch.tcl``,
``flow/cts.tcl``) on a placement made from the RTL before the timing fixes
(8074322), to bring the back-end scripts up. Scripts as committed in
078e12c.

Stitching put the 1,158 flops on ``s_axis_aclk`` in chain 0 and the flops on
``clk`` in chains 1 to 7 of 823 or 824 each, ordered along a space-filling
curve, so no chain mixes clocks and none needs a lockup latch. No chain ends
on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS
     - -0.642 / -4.75 ns (28 endpoints)
     - met
   * - hold
     - met (638 hold buffers)
     - met
   * - ``clk`` insertion delay, mean
     - 4.96 ns
     - 2.43 ns
   * - ``clk`` spread at port registers (83)
     - 0.71 ns
     - 0.42 ns
   * - ``s_axis_aclk`` spread at port registers (69)
     - 0.16 ns
     - 0.06 ns
   * - SRAM clock lead over their capture registers
     - 0.40 to 0.51 ns
     - 0.15 to 0.29 ns

The SRAM lead comes from extra buffers inserted on the capture registers'
clock leaves after the tree, as the plan asks. The drain's gated-clock leaves
have at most seven sinks and a free sink next to every ``select_gain``
register (``scripts/check_clock_leaves.tcl``, DR-6). The scan shift
simulation passed through all eight chains on the stitched and the post-tree
netlists. The lowest port register sits 0.487 ns below the mean, just inside
sign-off's 500 ps; the insertion delay of about 5 ns through some 20 buffer
levels is worth reducing.

Routing was not attempted to the end on this placement, because its global
route overflowed (R2).
