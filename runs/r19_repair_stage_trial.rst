=====================================================
R19 The repair stage without its fanout repair (trial)
=====================================================

``make post-route gds ROUTE_CORES=4 BACKEND_CORES=2`` with commit 86d64ed
(aa3f87f's fixes: no slew, capacitance or fanout repair in the repair stage,
port registers moved at most 150 um) on R17's antenna-stage database, in a
second checkout with a copy of the build folder. A trial: four threads, not
the twelve that the make file pins for this stage, and run beside R18's
sign-off run; it does not include 3696aae (antenna rounds after the reroute)
or 297a4dc (a full leaf takes no more).

.. list-table::
   :header-rows: 1

   * - figure
     - R17's repair stage (9c82f99)
     - R19
   * - port-register moves
     - 7, one of them 860 um
     - 6; ``u_filter.g_bank[0].u_bank.write_address[5]`` stays (no leaf
       within 150 um)
   * - repairs
     - 30 fanout buffers, 444 hold buffers, 4 cells resized
     - 12 hold buffers reported (hold repair stopped at -0.519 ns on a
       scan shift path, RSZ-0064), 3 cells resized
   * - rerouted nets
     - 2,510
     - 281
   * - router markers, antenna nets after the reroute
     - 0, 24
     - 0, 15
   * - setup after the repair (own extraction), slow
     - -2.501 ns, 114 endpoints
     - met
   * - hold after the repair (own extraction)
     - met slow, -0.006 ns fast (3)
     - -0.494 ns slow (1), -0.347 ns fast (9)

``signoff run signoff/kwdr.toml --only slack,clocks,electrical,antenna
--out build/signoff/r19 -j 4`` on the trial's final database (its own
checkout; fill and final database by ``make gds``):

=========== ====== ==========================================================
check       result what failed
=========== ====== ==========================================================
slack       fail   setup passes at every corner, and so does removal; hold
                   -0.494 ns slow (1 endpoint), -0.347 ns fast (9), scan
                   shift paths into ``u_input.u_parser.cfg_wr_data[10]``
clocks      pass   16 of 16
electrical  fail   9 slew misses at the slow corner, all on the scan enable
                   of the eight lane clock gates (3.80 ns, limit 2.51), as
                   before the repair stage; ``clkbuf_leaf_33_clk_regs`` 10
                   and ``clkbuf_leaf_115_clk_regs`` 9 sinks (limit 8), the
                   port-register moves' fault that 297a4dc fixes
antenna     fail   15 nets, the worst 452 of 200 (``net22697`` at a hold
                   buffer), on rerouted nets; 3696aae adds the antenna
                   rounds after the reroute
=========== ====== ==========================================================

So the repair stage without its fanout repair keeps setup met on the
extracted routes. What is left for the next full run: the hold repair's
last scan shift paths (RSZ-0064: the repair stopped within margin), the
scan-enable net of the clock gates, and the two fixes not in this trial.
