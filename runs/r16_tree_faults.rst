=====================================================
R16 Clock-tree faults on the routes, and a first fix
=====================================================

What R14's extraction showed
============================

R14's sign-off run left its layout, DEF and SPEF files in its output folder.
They were read with the scripts named below; no new sign-off run was made for
this part.

Clock nets at the slow corner (sign-off's SPEF, capacitance in its units,
which carry the corner's factor of 1.12):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - half-perimeter um
     - routed um (DEF)
     - capacitance fF
     - slew at its loads ns
   * - ``delaynet_77_clk`` (the macro tree's latency-balancing chain)
     - 3
     - 1,425
     - 5,203 (3,206 on Metal5)
     - 1,000
     - 1.96
   * - ``clknet_7_0_0_clk_regs`` (last H-tree level, west leg)
     - 7
     - 941
     - 3,350
     - 744
     - 1.65
   * - ``clknet_7_1_0_clk_regs``
     - 7
     - 862
     - 2,910
     - 619
     - 1.42

Three faults of the tree builder's result, none of which the placement
estimates showed:

* The 24 SRAM clock pins and the 10 clock gates formed a macro tree of their
  own (34 sinks), balanced against the 4,340-sink register tree by 90
  ``sg13g2_buf_16`` delay buffers in a chain that zig-zags across the die. Its nets routed to several times their
  half-perimeter, so the SRAM clocks came about 1 ns after their address
  registers (R14's hold misses) instead of 0.4 ns before their capture
  registers.
* Leaf buffers far from their registers: 192 leaf nets spread over more than
  150 um. ``clkbuf_leaf_356_clk_regs`` stood at the die's top edge
  (y = 1,977 um) with its seven registers at y = 1,474 to 1,501 um.
* The H-tree gives each last branch an equal share of the 754 leaf clusters,
  so in the sparse parts of the L a last branch gathers leaves from far
  apart, across SRAM rows, and the global router takes the way round.

Estimates against extraction
============================

``scripts/rc_fit.py build/signoff/routed`` fits wire resistance and
capacitance per layer by least squares over 33,227 nets of 20 um or more
(routed length by layer from the DEF, total wire capacitance and resistance
of each net from the typical SPEF):

========= =============== ========== ================== ============
layer     fit fF/um       platform   fit ohm/um         platform
========= =============== ========== ================== ============
Metal2    0.160           0.169      0.436              2.54
Metal3    0.187           0.183      0.440              1.54
Metal4    0.176           0.166      0.437              0.63
Metal5    0.193           0.086      0.440              0.68
via       --              --         20.1 a cut         2.0
========= =============== ========== ================== ============

The placement estimates, global-route estimates and the repair stages used
the platform's figures, which put Metal5 at under half its capacitance, and
the flow's own extraction used the platform's rules. From stitching on, the
flow now uses the fit (``flow/rc.tcl``) with sign-off's corner factors (1.12
slow, 0.88 fast), and its extraction the kit's rules with 20 ohm a via
(``extract_corners`` in ``flow/procs.tcl``). Placement keeps the platform's
figures, so that R12's placement stands.

R16: SRAM clocks on leaves, leaf buffers at their registers (176db8a)
=====================================================================

``make stitch cts route`` with commit 176db8a:

* Stitching: no chain starts on an SRAM capture register any more (R14's
  port-skew miss was such a chain head). ``make scan-test`` passes on the
  new chains (1,158 and 1,108 or 1,109 flops).
* The SRAM clock pins come off before the tree and go on the nearest ungated
  register-tree leaf after it (24 pins, 35 to 192 um from the leaf buffer).
  The builder then balanced only the 10 clock gates against the register
  tree, with 14 delay buffers.
* 278 leaf buffers moved to the centre of their registers; 44 tree nets
  spread over 600 um were split into local groups behind 50 buffers.
* After the trees, both corners, placement parasitics: setup met, hold
  -0.033 ns at one endpoint (slow), 1,099 hold buffers. Tried on the same
  stitched database without routing, leaf nets over 150 um fell from 206 to
  4.
* ``make clock-report``: port registers of ``clk`` 3.481 to 3.731 ns (mean
  3.527) at the slow corner; SRAM clock pins 3.438 to 3.732 ns; SRAM lead
  over the capture registers 0.38 to 0.49 ns.
* Route stage, first global route: setup -1.35 ns at 216 endpoints, +0.025
  ns after the repair. Final global route: overflow 3, setup -0.332 ns (35
  endpoints), hold -1.256 ns slow (90) and -1.036 ns fast (211) on the
  global-route estimates.
* The clock-slew report of the final global route (``clock_slew_global.rpt``)
  listed 86 clock pins over 0.25 ns at the slow corner, the worst 2.69 ns on
  ``clknet_7_5_0_clk_regs``: its buffer stood at (505, 979) um in channel B
  and its leaves at y = 245 to 469 um in channel A, with banks 1 and 2
  (y = 468 to 928 um, x = 0 to 686 um) between them.

The run was stopped in detailed routing, and R17 was started with the next
fix instead.
