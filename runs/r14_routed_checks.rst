=======================================
R14 Sign-off's layout and timing checks
=======================================

``signoff run signoff/kwdr.toml --only placement,macros,grid,routing,
antenna,slack,clocks,electrical,corners,parasitics -D
database=build/routed/kwdr.odb`` on R13's routed database, before the repair
stage, fill and GDS, with the configuration of 3fffecd. This is not the full sign-off
run: the function, logic, power, IR, deck and project checks were not run,
and the database is not the final one. Verdict SIGNOFF FAIL.

========== ======= ==========================================================
check      result  what failed
========== ======= ==========================================================
placement  pass
macros     pass    15 of 15
routing    pass    6 of 6: no router marker, open, short or wire outside the
                   die
parasitics pass
corners    pass    12 of 12
grid       fail    29,824 supply pins of cells added after the floorplan
                   (hold buffers, repair buffers) on no net, and 176 pins
                   and shapes of VSS cut off; ``global_connect`` runs only in
                   the finish stage
antenna    fail    375 nets over the ratio, the worst 288 of 200 (the repair
                   stage repairs them first)
electrical fail    slow corner: 312 slew and 129 capacitance misses, the
                   worst 5.75 ns at ``u_filter.g_lane[1].u_lane.base[10]``
                   and 598 fF on ``u_filter.g_bank[5]...rdata[3]``; 4 SRAM
                   clock pins over 0.38 ns slew at the fast corner
slack      fail    setup -2.984 ns at the slow corner (932 of 18,754
                   endpoints), bank capture register to lane; hold -1.148 ns
                   slow, -0.927 ns fast (404 endpoints), bank address
                   registers to the SRAM address pins; removal -0.059 ns
                   fast (3 endpoints) in the FIFO's pointer synchronizer
clocks     fail    port registers of ``clk`` 1.263 ns from their mean at the
                   slow corner (bank 0 ``rdata[10]``, a chain head that the
                   timer counts as a port register), clock-pin slew up to
                   636 ps at the typical corner on 13 pins
========== ======= ==========================================================

Figures: cell area 1.265 mm2, signal wire 6.01 m, setup slack -2.984 ns,
hold slack -1.148 ns.

What the paths show
===================

The worst paths were read in the run's timing reports. They are not the
placement-stage paths; they are paths whose nets came out of routing far
heavier than their estimates:

* Setup: ``u_filter.g_bank[1].u_bank.u_sram.rdata[3]`` drives 527 fF
  (2.14 ns) and a ``nand3_1`` on the way drives 298 fF (3.22 ns) to
  ``u_filter.g_lane[7].u_lane.base[3]``. Its launch clock arrives at
  5.12 ns, because the leaf buffer ``clkbuf_leaf_3_clk_regs`` takes 1.33 ns,
  which only a very slow input edge explains.
* Hold: the SRAM clock of bank 0 (``B_CLK``) arrives at 2.40 ns at the fast
  corner, about 1 ns after its address register's clock (1.42 ns), because
  the macro tree's ``clkbuf_leaf_8_clk`` takes 1.0 ns. After the trees the
  SRAM clocks led their capture registers by 0.37 to 0.62 ns (R13); after
  routing they trail.

Both point at clock and data nets that are much slower on the extracted
routes than on the estimates the trees and repairs were built with. A first
look at the two slow leaf buffers' inputs in the routed database: the input
of ``clkbuf_leaf_3_clk_regs`` is ``clknet_7_0_0_clk_regs``, 7 pins spread
over a half-perimeter of 940 um, and the input of ``clkbuf_leaf_8_clk`` is
``delaynet_77_clk``, a net of the macro tree's latency-balancing buffers with
3 pins over 1,421 um. So the trees have single-buffer spans of about 1 to
1.4 mm; whether the routed wires are longer still (detours around the SRAMs)
was not measured. The repair stage on the extracted routes
(``flow/post_route.tcl``) is not built for misses of this size. The next
run has to find the long nets first, by comparing routed against
global-route length per net, and the clock nets' routes in particular.
