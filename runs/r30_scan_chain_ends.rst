=================================================
R30 Scan chains ending next to their scan_out pins
=================================================

The last open item of the base revision was ``clocks``: R29 ended scan
chain 2 on bank 0's ``write_address[5]``, which drives ``scan_out[2]`` and
so is a port register, and its clock came 1.033 ns after the mean of the 71
``clk`` port registers (slow; limit 0.5). That register sits on the branch
of the tree that goes round the west bank column (R26 to R29's records).

Change (c740300, ``flow/stitch.tcl``)
=====================================

Each chain on ``clk`` is a run of the Hilbert order, and its own run can end
anywhere on the die, while the scan pins all lie on the west edge at
y = 1,855 to 1,938 um. A chain whose last flop lies more than 400 um from
its ``scan_out`` pin now ends instead on the qualifying flop of its clock
nearest to that pin (not a synchronizer first stage, a gated flop or an
SRAM capture register, and not the first or last flop of another chain),
taken out of the chain that held it. The last flop is then a port register
among the input-side registers next to the pins, whose branch of the tree is
near the port registers' mean. In R30 every chain on ``clk`` qualified
(their ends lay 1,605 to 4,304 um from their pins)::

   chain 1 ends on u_input.u_fifo.head_word[38]   of chain 3, 137 um from scan_out[1]
   chain 2 ends on u_input.u_fifo.head_word[36]   of chain 4, 144 um from scan_out[2]
   chain 3 ends on u_input.u_fifo.head_word[37]   of chain 4, 172 um from scan_out[3]
   chain 4 ends on u_input.u_fifo.head_word[44]   of chain 4, 174 um from scan_out[4]
   chain 5 ends on u_input.u_parser.beat_data[44] of chain 3, 209 um from scan_out[5]
   chain 6 ends on u_input.u_fifo.head_word[45]   of chain 4, 219 um from scan_out[6]
   chain 7 ends on u_input.u_parser.beat_data[45] of chain 3, 255 um from scan_out[7]

Chain lengths stay at 1,107 to 1,109 flops on ``clk`` and 1,158 on
``s_axis_aclk`` (chain 0, whose end was near its pin and is unchanged). The
scan wire from each chain's old end to the pins is as long as before, since
that end drove the pin before.

The same commit makes the repair and electrical stages name a pin buffer by
the first free number (``electrical_buffer_N``), so that a later repair
pass or the electrical stage cannot reuse a name; neither stage placed such
a buffer in R30.

Trial before the build (tree stage and global route, not a committed run)
=========================================================================

On R29's synthesis, floorplan and placement in a scratch worktree, the new
stitch, the tree stage and ``scripts/tree_trial.tcl`` (global route, 4
threads) gave these slow-corner arrivals against the mean of the 71
``clk`` port registers, on global-route estimates:

================================== ========== ========================================= ==========
tree stage on                      mean ns    latest port register                      earliest
================================== ========== ========================================= ==========
R29 (old stitch, R29's record)     2.721      bank 0's ``write_address[5]``, +0.766
new stitch                         2.649      ``u_input.u_fifo.head_word[38]``, +0.235   -0.180
================================== ========== ========================================= ==========

Build
=====

``make handoff`` in the main checkout at c740300 (the committed change, with
the files above), from 22:37, on R29's synthesis, floorplan and placement
(their inputs unchanged, so make kept them); every stage from the scan
stitching on was rebuilt. Thread counts as the make files pin them (stitch
and trees 6; route, repair, antennas and electrical stage 12).

=============================== ========= =====================================================
stage                           finished  notes
=============================== ========= =====================================================
scan stitching                  22:38:27  seven chain ends moved, as above
clock trees                     22:41:48  clk port registers: mean 2.563 ns, none flagged
route                           23:03:14  overflow 0, 0 router markers, 372 antenna nets to repair
repair, pass 1                  23:18:11  6 hold delay cells; slew and capacitance: 0 misses and
                                          27 pins within 10% before, 0 and 6 after
repair, pass 2                  23:24:59  0 hold cells; setup and hold met on its extraction
antennas                        23:32:57  two rounds, 0 antenna nets left
electrical stage                23:40:34  one pin within 5% (bank 1's ``A_ADDR[3]``): its driver
                                          ``wire16676`` sg13g2_buf_8 to _16; one antenna round, 0 nets
final database, GDS, views      23:43:26  views committed at ba85861
=============================== ========= =====================================================

The flow's own clock report of the final database (``build/kwdr/clock.rpt``,
from the tree's root) gives the same ``clk`` port-register figures as R29's
(71 registers, 1.194 to 1.474 ns at the slow corner, mean 1.367): its list
of port registers does not hold the end of chain 2, so it did not show
R29's miss either. That is a weakness of the own report; sign-off's
``clocks`` check is the measure (below).

The ECO on this database is E6 (its own record).
