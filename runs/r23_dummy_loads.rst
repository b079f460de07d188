=====================================================
R23 Dummy loads next to their drivers (tree trial)
=====================================================

The tree stage of commit ac4e8db on R22's stitch database, at 3 threads
(the make file pins 6), then the route stage's first global route alone, in
a scratch folder. A trial: it decided the dummy-load step, and its database
is not used.

R22's first global route gave four tree nets of ``clk`` over 1 ns of slew
at the slow corner, the worst 1.99 ns into ``clkbuf_7_4_0_clk_regs`` and
2.23 ns into ``clksplit_72`` after the repairs. Their drivers sit at the
centre of their loads, where the centring step put them, while the
builder's dummy loads stayed where it had placed them: 61 of 596 dummy
loads stood over 100 um from their driver, up to 1,014 um
(``clkload19``). ``clknet_7_5_0_clk_regs`` ran 657 um from its driver at
(658, 442) um to ``clkload0`` alone. The dummy loads only balance the
leaves' load, so the tree stage now puts each next to its driver.

.. list-table::
   :header-rows: 1

   * - figure
     - R22 (d5c2c1f)
     - R23 (ac4e8db)
   * - dummy loads over 100 um from their driver
     - 61 of 596
     - 0 (all 596 moved)
   * - setup and hold after the tree, both corners
     - met
     - met
   * - hold buffers after the tree
     - 689
     - 677
   * - clock input pins over 0.25 ns of slew, first global route
     - 39
     - 27
   * - worst clock-net slew, first global route, slow
     - 1.990 ns (``clknet_5_1_0_clk_regs``)
     - 1.009 ns (``clknet_5_0_0_clk_regs``)

What is left over 0.6 ns on the first global route: the level-5 net
``clknet_5_0_0_clk_regs`` (loads 500 to 700 um south of its driver, across
the west bank column), lane 5's root net, and three level-7 nets of the
register tree.

Not run: the rest of the route stage and everything after it.
