=====================================================
R26 Repair stage in passes, on R25's routed database
=====================================================

A test of the repair stage in passes (466d4dd) by make: a second checkout
at 466d4dd with a build folder in the local cache that holds copies
of R25's folders up to the route stage, so that every stamp up to the
route stage held and ``make finish`` started at the repair stage. Twelve
threads, from 01:27 to 02:24.

========================================= ============================ ============================
figure                                    R25 (one pass)               R26
========================================= ============================ ============================
pass 1: setup before, after sizing         -0.316 ns, +0.002 ns (13)    the same
pass 1: after its reroute (extracted)      -0.089 ns setup at 9, fast   the same; verdict not met
                                           hold -0.033 ns at 3
pass 2: sizing, hold buffers, reroute      (none)                       4 gates, 13 hold buffers,
                                                                        56 nets
pass 2: after its reroute (extracted)      (none)                       setup and hold met, both
                                                                        corners; verdict met
antenna stage rounds                       367, 6, 1, 0                 365, 7, 0
final database, setup and hold             setup met, fast hold         met at both corners
                                           -0.011 ns at 1
sign-off ``slack`` (``--only``)            fail, hold -0.0115 ns        pass, 39 of 39
sign-off ``electrical`` (``--only``)       pass                         pass
sign-off ``clocks`` (``--only``)           fail: write_address[5]       fail: the same, 0.807 ns;
                                           0.806 ns; head_word[20]      head_word[20] 480 ps
                                           513 ps                       
========================================= ============================ ============================

The first pass repeats R25's exactly. Sign-off's checks ran with
``signoff run signoff/kwdr.toml --only slack,clocks,electrical --out`` in a
folder of their own, with the pending list of 466d4dd, whose electrical row
had nothing left to cover. The passes move no clock sink, so ``clocks``
fails on the same two registers. No ECO was run on R26.

Full sign-off run
=================

On the next day ``make gds handoff power-sources`` in the same checkout
(466d4dd, nothing else redone) wrote R26's GDS and views in 9 minutes, and
``signoff run signoff/kwdr.toml -j 6 --record`` ran on them from 03:05 to
04:34, with two local edits that were not committed there: ``views/`` held
the committed views of R25 (6d50bf5), and ``signoff/pending`` the rows of
6d50bf5 less ``kwdr:slack``. The run was made to see whether any class
besides the clock tree still fails after the repair passes. Its result::

   SIGNOFF FAIL kwdr (not signed off): 28 passed; failed: rebuilt; open: clocks

- ``rebuilt`` fails as expected: R26's Liberty views against R25's
  committed ones (60 and 61 entries differ, up to about 2%); the LEF is
  equal.
- ``clocks`` fails on R25's two registers: bank 0's ``write_address[5]``
  0.807 ns after the clk port registers' mean at the slow corner (limit
  0.5), and ``u_input.u_fifo.head_word[20]``'s clock pin at 480 ps of slew
  at the typical corner (limit 150).
- All other checks pass, among them ``drc`` (84 minutes, the longest),
  ``lvs``, ``antenna``, ``routing``, ``ir``, ``electrical`` (19 of 19),
  ``slack`` (39 of 39; setup +0.201 ns, hold +0.012 ns), ``equiv``, ``rtl``,
  ``gatesim``, ``mutants`` (the four known control survivors, see the
  verification notes) and ``goals`` (die area 5,949,407 um2).

So after the repair passes the clock tree is the only class left; R27
changes the tree stage for it.
