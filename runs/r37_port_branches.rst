=====================================================
R37 Derived outline, port registers on late branches
=====================================================

R37 is R36's layout with two flow fixes that R36's partial sign-off asked
for (e1527f1), built to a final database, GDS and hand-off views and signed
off. It shares R36's synthesis, floorplan, placement, scan chains and clock
tree: the tree stage ran again with the changed
``flow/port_clocks.tcl`` and wrote a database of the same content, so make
did not redo the route stage, and R37's repair stage starts from R36's
routed database. The floorplan and placement figures are in R36's record.

Changes
=======

* The port-register balance of the tree and repair stages
  (``flow/port_clocks.tcl``, ``flow/port_trunks.tcl``) measures each port
  register against the mean clock arrival of all registers of its clock
  at the slow corner (``mean_clock_arrival``, the reference of the SDC's
  port budgets and of sign-off's port skew), not against the port
  registers' own mean. On R36's final database the two were 3.45 ns and
  3.87 ns for ``clk``.
* After routing, the repair stage first lifts late branches
  (``lift_port_leaves``): from each leaf with a port register more than
  350 ps after the mean it climbs while every port register below the next
  buffer up is as late and no clock gate or SRAM hangs below it, and gives
  that branch's top buffer an input higher up its tree. The driver of the
  net that takes it on goes up to ``sg13g2_buf_16``.
* ``size_for_electrical`` (``flow/setup_sizing.tcl``) puts a
  ``sg13g2_buf_8`` beside a driver that no larger drive clears, on an
  unlocked database too, except on clock nets. R36 left one such miss.

Why the port registers were late
================================

On R36's final database, with its extraction and the flow SDC, the mean
slow arrival of each group of ``clk`` registers (own probe with the
flow's ``middle_arrival``, not committed):

=============================================== ====== ==================
group                                           regs   mean, slow
=============================================== ====== ==================
ungated ``clk`` registers                       1,921  3.748 ns
configuration trees (curve, table)              1,363  3.287, 3.177 ns
drain paths 0 and 1                             846    3.201, 3.136 ns
lanes 0 to 7                                    2,568  3.212 to 3.508 ns
output-queue entries                            528    3.238 to 3.519 ns
SRAM capture trees                              528    3.600 to 4.497 ns
all ``clk`` registers                           7,754  3.450 ns
=============================================== ====== ==================

At the tree stage the gated trees had been brought within 0.1 ns of the
ungated mean (3.446 ns, ``build/cts/gate_lag.rpt``). On the extracted
routes the ungated tree came out about 0.3 ns later than its estimate and
the gated trees did not, so the mean of all registers lay 0.3 ns below the
ungated registers, on which the port registers stand. The output skid
registers (``out_data``, ``read_select``, ``read_pointer``) sat 0.41 to
0.51 ns after the mean, all on one branch of the register tree.
``u_reset.core_out_enable`` came at 4.377 ns on R36's second repair pass
(the port registers' own mean then 3.882 ns), and the trunk-net step put it on ``clknet_5_0_0_clk_regs``, where its clock
pin got 169.65 ps of slew at the typical corner (sign-off's limit 150 ps).

No leaf near the mean had room for some 60 registers one by one. The first
try of the lift moved each late leaf on its own: the first repair pass
hung six leaves on ``clknet_4_10_0_clk_regs`` and six on
``clknet_3_5_0_clk_regs``, both driven by a ``sg13g2_buf_8``. On the next
extraction ``clkbuf_leaf_347_clk_regs`` had gained 0.056 ns of the 0.378 ns
foreseen, and the untouched leaves below the same trunk had come later
(``clkbuf_7_81_0_clk_regs`` at 4.02 ns, 0.51 ns after the mean). That run
was stopped in its second pass. The step now moves the top of each late
branch, one load a branch, and sizes the receiving driver up.

Repair stage
============

First pass, from R36's routed database (``build/post_route/pass1``)::

   clk  all registers' mean slow arrival 3.499 ns; leaves with a port register more than 350 ps after it: 17, on 7 branches
     clkbuf_7_85_0_clk_regs   12 registers, 3.946 to 3.966 ns: input from clknet_3_5_0_clk_regs, 0.386 ns earlier
     clkbuf_5_20_0_clk_regs   42 registers, 3.733 to 3.934 ns: input from clknet_3_5_0_clk_regs, 0.180 ns earlier
     clkbuf_7_84_0_clk_regs   10 registers, 3.953 to 3.961 ns: input from clknet_3_5_0_clk_regs, 0.386 ns earlier
     clkbuf_7_86_0_clk_regs    9 registers, 3.938 to 3.983 ns: input from clknet_3_5_0_clk_regs, 0.392 ns earlier
     clkbuf_7_69_0_clk_regs    8 registers, 3.930 to 3.938 ns: input from clknet_3_4_0_clk_regs, 0.409 ns earlier
     clksplit_48               1 register,  3.952 ns:          input from clknet_4_10_0_clk_regs, 0.417 ns earlier
     clkbuf_5_0_0_clk_regs    78 registers, 4.204 to 4.951 ns: input from clknet_2_0_1_clk_regs, 0.973 ns earlier
     clkbuf_3_5_0_clk_regs, clkbuf_4_10_0_clk_regs, clkbuf_2_0_1_clk_regs: sg13g2_buf_8 -> sg13g2_buf_16

The last branch holds ``u_reset.core_out_enable``. Setup sizing then found
no failing endpoint (worst +0.179 ns), the hold repair left five endpoints
for delay cells, and the electrical step repaired 18 pins within 10% of a
limit: ten by a larger drive, four by a ``sg13g2_buf_8`` beside the
driver (the new fallback), two by a buffer beside an SRAM pin. 837 nets
were rerouted, with 0 router markers. After the pass: setup met, fast hold
-0.102 ns at 14 endpoints.

The second pass found no branch to lift and no register to move (mean
3.488 ns), repaired hold without delay cells, resized one flop for its
load, rerouted 344 nets and met setup and hold at both corners on its own
extraction, so the stage ended after two passes.

Antennas and electrical stage
=============================

The antenna stage's rounds went from 313 nets to 8, 1 and 0 (three
rounds). The electrical stage ran two passes (``build/electrical``). The
first repaired four pins within 5% of a limit (one larger drive, one buffer
beside the driver; two pins on nets that then had a buffer) and put nine
hold delay cells in front of ten endpoints within its 0.02 ns margin (the
tenth below); the
second repaired one pin and left no slew, capacitance, hold or setup miss
on its own extraction. The finish stage wrote the final database and the
GDS (``runs/layout.png`` and ``runs/layout_routing.png``, ``make
image-final``).

Partial sign-off
================

Before the full run, ``signoff run signoff/kwdr.toml --only
slack,clocks,electrical,antenna,routing -j 6`` in its own output folder
(``build/signoff/r37_partial``)::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=5.4937e+06 period_ns=8.474 setup_slack_ns=0.16357 hold_slack_ns=0.009135

``port_skew_ns`` 0.346 (R36: 0.510), ``clock_slew_ps`` 78.5 (R36: 169.65
at one pin). The worst hold slack, +0.009 ns at the fast corner, is at
``u_drain.u_skid.out_data[26]`` from the skid entry ``entry[224]``. The
electrical stage had that endpoint at +0.009 ns within its 0.02 ns margin
and put no delay cell in front of it, because its setup slack (0.469 ns) is
under the stage's 1 ns reserve (``build/electrical/pass1/hold.rpt``).

Sign-off
========

``make signoff-base`` in the main checkout at d940c72 (R37's views
committed, every stage up to date from the build above), from 02:12 to
03:00, beside the ECO stages and later beside ``make eco-signoff`` (E10's
record), ran the own checks (``own checks failed: 0``) and ``signoff run
signoff/kwdr.toml --record -j 8``::

   SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.103e+05 die_area_um2=5.6516e+06 core_area_um2=5.624e+06 cell_area_um2=1.228e+06 wire_length_um=5.4937e+06 power_mw=127.68 period_ns=8.474 setup_slack_ns=0.16357 hold_slack_ns=0.009135 timed_endpoints=41152 exceptions=16 excepted_endpoints=3816 max_delays_ns=8.474

======================================== =============================== ===============================
figure                                   R34 (release 1.4)               R37
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
die area                                 5,881,312 um2                   5,651,566 um2 (goal at most 5,900,000)
starting utilization of the free area    46.0% as then counted (42.3%    45.8% (own check on the floorplan
                                         measured on the floorplan)      database)
power, sustained workload                129.36 mW                       127.68 mW (goal at most 131)
setup slack (slow, func)                 +0.095 ns                       +0.164 ns
hold slack (worst, fast)                 +0.022 ns                       +0.009 ns
clk port skew, slow / typ / fast         0.366 / 0.261 / 0.209 ns        0.346 / 0.286 / 0.247 ns
clock pin slew                           81.1 ps                         78.5 ps
IR drop                                  0.55% VSS (6.65 mV), 0.17% VDD  0.64% VSS (7.66 mV), 0.14% VDD
DRC, LVS                                 3 of 3 (3,046 s), 12 of 12      3 of 3 (2,431 s), 12 of 12
cell area                                1,234,700 um2                   1,228,010 um2
wire length                              5.830 m                         5.494 m
======================================== =============================== ===============================

The own checks' clock report on the final database puts the ``clk`` port
registers between 3.215 and 3.781 ns at the slow corner, at most 0.346 ns
from the mean of all ``clk`` registers, as sign-off's ``clocks`` check
does. ``make power-breakdown`` on this run: clock trees and gates 22.4 mW
(R34: 24.2), hold delay cells 1.2 mW for 1,343 of them (R34: 968 by the
same count). Why the derived outline's builds carry more hold delay cells
(R36's final database had 1,403 delay cells, R37's 1,355) was not
analysed.

Release run
===========

At a64a0f7 (``runs/signoff.csv`` of the run above; since d940c72 only
documents, the ECO's views and the picture window in the Makefile
changed), ``signoff run signoff/kwdr.toml
--release -j 4`` in its own output folder, beside E10's, from 03:35 to
04:16::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults

``lock`` passed 3 of 3 and ``record`` 16 of 16; ``drc`` notes that the
kit's extra rules are not run for a release of over 10,000 cells.

What was not run
================

No fresh clone built R37 from an empty folder.

``make own-faults`` ran on R37's build after the release run (exit 0): each
own check failed on its planted fault and the target passed, namely the
reset left out of the drain's word counter (``xprop``), the cut scan chain,
the full clock leaf, the SRAM without a clock and the port register behind
four delay cells (clock report), the Metal2 square in the notch and the
Metal1 square across the west edge (outline check), the pin without
antenna areas and Metal1 past the south edge (abstract), and both ideal
clocks in each of the flow's SDCs (hand-off SDC check).
