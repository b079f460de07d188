=======================================================
R20 Clock trees from the pins, gates at their loads
=======================================================

Two trials of the tree stage of commit 5b3fffc, each on the same stitch
database, at 5 threads: the stitch stage of 5b3fffc run on R17's placement
(the base RTL before the removal of ``group_noise_index``), in a scratch
folder. Neither went further than the tree stage. They decided the settings
of the clean build (R22).

What changed in the tree stage, and why:

- R17's ``clk`` port drove a 1.9 mm wire to the register tree's root buffer,
  which the centring step had moved to the middle of its loads (0.59 ns from
  the pin at the slow corner, 0.76 ns of slew on placement parasitics). A
  ``sg13g2_buf_16`` now stands at each clock pin.
- Lane 1's clock gate (``sg13g2_slgcp_1``) stood where placement had put it,
  400 um from its tree's root buffer (0.61 ns of slew, and 0.8 to 1.4 ns on
  R17's global routes). Each gate now goes next to the loads of its output;
  four gates moved 68 to 107 um.
- The builder placed a buffer every 100 um along the trunk, so that a far
  register of R17 sat behind 23 buffers. The second trial set 250 um.
- Port registers more than 350 ps from the mean arrival change leaves at
  this stage; none had to in either trial (the two outside the window have
  no free leaf within 150 um, and stay within sign-off's 500 ps).

``scripts/clock_report.tcl`` on each tree database (placement parasitics,
slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (8c4e45e)
     - trial A, 100 um
     - trial B, 250 um
   * - port registers on ``clk``: mean arrival, skew
     - 3.789, 0.519 ns
     - 3.452, 0.842 ns
     - 2.612, 0.808 ns
   * - port registers on ``s_axis_aclk``: mean arrival, skew
     - 1.781, 0.311 ns
     - 1.633, 0.311 ns
     - 1.279, 0.281 ns
   * - lane and drain-path trees: mean arrival
     - 3.34 to 3.94 ns
     - 3.04 to 3.46 ns
     - 2.15 to 2.46 ns
   * - worst clock-net slew (tree, net)
     - 0.761 ns (``clk``, port net)
     - 0.372 ns (``clk_root``)
     - 0.376 ns (``clk_root``)
   * - hold buffers after the tree
     - 1,313
     - 716
     - 662
   * - setup and hold after the tree
     - met
     - met
     - met
   * - SRAM read lead
     - 0.405 to 0.484 ns
     - 0.407 to 0.480 ns
     - 0.400 to 0.533 ns

The port registers' skew on ``clk`` includes the SRAM capture registers,
whose clocks the read lead delays on purpose. We took trial B's 250 um
into the committed tree stage. It takes 0.85 ns off the insertion delay at
the slow corner and 1 ns against R17, so on-chip variation on the
uncommon clock path costs less at both corners.

Not checked here: routing, extraction and sign-off. Those come with the
clean build.
