====================================
R18 The first full sign-off run
====================================

``signoff run signoff/kwdr.toml -j 10 --record`` at commit 9c82f99 on R17's
final database and GDS: trees and route stage of 8c4e45e, antenna stage of
c92f26c, repair stage of 9c82f99, then ``make gds``. Both modes, all checks. Verdict SIGNOFF FAIL. Its figures are in
``runs/signoff.csv``; its misses are listed in ``signoff/pending``.

=========== ====== ===========================================================
check       result figure or what failed
=========== ====== ===========================================================
lock        pass
design      pass
bench       pass   15 of 15
coverage    pass
mutants     pass
gatesim     pass   22 of 22, on the final netlist
size        pass
structure   pass
equiv       pass   synthesized against final netlist (scan_en and test_mode
                   at 0)
rtl         pass
crossings   pass
placement   pass
macros      pass   15 of 15
grid        pass   7 of 7
routing     pass   6 of 6
parasitics  pass
corners     pass   12 of 12
clocks      pass   16 of 16: port-register clock spread within 0.5 ns of
                   the mean, clock-pin slew
exceptions  pass
constrained pass
sdc         pass
power       pass
ir          pass   worst static drop 0.75% on VSS, 0.14% on VDD
lvs         pass   12 of 12
antenna     fail   24 nets over the ratio, the worst 307 of 200
                   (``net10990`` at ``fanout22839/A``), all on nets that the
                   repair stage rerouted
electrical  fail   slow corner: 99 slew misses (worst 5.44 ns against 2.51),
                   18 capacitance misses (worst 790 fF at ``fanout22842/X``
                   against 300), 2 clock leaves over the fanout limit of 8
                   (``clkbuf_leaf_33_clk_regs`` 10, ``clkbuf_leaf_115_clk_regs``
                   9)
slack       fail   setup -2.501 ns at the slow corner (114 of 18,755
                   endpoints), ``u_input.u_parser.cfg_wr_addr[1]`` to
                   ``u_config.cfg_knot[228]``; hold -0.006 ns at the fast
                   corner (3 endpoints)
drc         pass   3 of 3: the kit's decks on the GDS, no marker
goals       pass   2 of 2: cycles per tile 2,048 (at most 2,176), static
                   drop within the block's 1.5%
=========== ====== ===========================================================

All three failing checks trace to the repair stage of R17 (9c82f99): its
fanout repair placed ``sg13g2_buf_1`` buffers whose nets routed long (the
setup, slew and capacitance misses), its port-register moves put three
registers on one leaf and two on another (the fanout misses), and its
reroute of 2,510 nets broke 24 antenna rules that the antenna stage had
cleared. On the same routes before that stage, sign-off read setup
-0.445 ns at 7 endpoints and 9 slew misses on one net (R17). The fixes are
committed (aa3f87f, 3696aae, 297a4dc) and tried in R19.

The run took 97 minutes at 10 cores, DRC alone 90 (started beside other
runs). Figures: cell area 1.282 mm2, signal wire 6.03 m, power 157.8 mW.
