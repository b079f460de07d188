=================================================================
R25 Clean build with tree sizing, macro-pin repair and notch rows
=================================================================

A build from an empty folder (``build/`` linked to a local cache folder)
in a second checkout, started at c2c606c with ``make -j2 handoff
handoff-eco``. Thread counts as the make files pin them: synthesis and
placement 8, stitch and trees 6, route, repair and antennas 12, the ECO
stages 4. It is the first build with the fixes that followed R24: driver
sizing or a buffer at macro pins for slew and capacitance in the repair
stage (a83affe), the row below the notch one site short (c4152d0), clock
buffers sized at the tree stage (ad316b5) and the ECO stage's fanout
buffers (bfd12b8).

The route stage stopped three times, each time on a fault of the flow that
R24 had not met, and make went on from the tree stage's database after
each fix. The stamps of the earlier stages held, since none of their
inputs changed.

========== ============================================= ==========================================
attempt    stop                                          fix
========== ============================================= ==========================================
21:18      EST-0104 (inconsistent parasitics state) at   0427a6f: sizing inside an incremental
           the first ``repair_design`` after clock       global route; it then stopped with
           buffers were resized on the global routes     EST-0104 at ``-end_incremental``
22:08      EST-0104 at the hold repair, with the         e5aad37: no clock buffer sizing in the
           sizing moved after the switch to placement    route stage; the tree stage's sizing
           parasitics (64f3074)                          stays (24 buffers)
22:27      no congestion report after the full global    0b991cb: the router writes one only where
           route that follows the hold repair: none      a gcell overflows, so a missing report
           overflowed, and the stage could not open it   counts as none; old reports are deleted
========== ============================================= ==========================================

64f3074 also split ``size_clock_drivers`` into a search and a sizing
step. Within a round the tree stage now lists every slow driver first and
then sizes them, where it used to time again after each one, so it sized
24 buffers in R25 against 22 in the first attempt's tree stage.

Stage times
===========

=============================== =========== ==========================================
stage                           wall time   notes
=============================== =========== ==========================================
synthesis with scan flops       2 min       the same netlist as R24
outline, floorplan, grid        0.3 min     45.9% of the free area
placement                       5.6 min     setup +0.057 ns (clk), ideal clocks
scan stitching                  2 min
clock trees                     8 min       24 buffers sized up, 643 hold buffers, setup and hold met
route                           62 min      23:16 to 00:18 at 0b991cb; overflow 0, 0 router markers
repair on the extracted routes  23 min      see below
antennas                        30 min      367, 6, 1, 0 antenna nets
fill, final database            2 min       setup met, hold -0.011 ns (fast, 1 endpoint)
GDS, hand-off views             4 min       01:15
=============================== =========== ==========================================

Results
=======

Figures from the stages' own reports (slow corner unless named).

============================================ ======================== ========================
figure                                       R24                      R25
============================================ ======================== ========================
placed setup, ideal clocks                   -0.133 ns                +0.057 ns
clock buffers sized at the tree stage        (none)                   24
hold buffers after the trees                 677                      643
setup and hold at global route, slow         -0.490, -1.185 ns        -0.281, -0.688 ns
worst clock-pin slew at global route         1.256 ns                 0.881 ns
global-route overflow, router markers        7, 0                     0, 0
setup before the repair stage                -0.646 ns, 8 endpoints   -0.316 ns, 17 endpoints
setup by the sizing step's own timing        +0.027 ns, 14 gates      +0.002 ns, 13 gates
hold delay cells                             9                        3
nets rerouted by the repair stage            63                       295
setup, hold after the reroute (extracted)    (not reported)           -0.089 ns at 9; fast hold
                                                                      -0.033 ns at 3
slew and capacitance misses (flow's count)   (no such step)           0 before, 0 after
antenna nets in the antenna stage's rounds   374, 14, 1, 0            367, 6, 1, 0
final database, setup and hold               met                      setup met, fast hold
                                                                      -0.011 ns at 1 endpoint
design area (final database)                 3,390,332 um2            3,390,259 um2, 57%
============================================ ======================== ========================

The repair stage's sizing step took buffers on two configuration write
paths (``u_filter.g_lane[7].u_lane.base[10]`` and ``u_config.cfg_knot[5]``)
from ``sg13g2_buf_1`` to ``sg13g2_buf_16``. The larger cells moved their
neighbours in legalization, so 295 nets lost their wires and were routed
again, and the extraction after that reroute gave back 0.09 ns of setup and
0.03 ns of fast hold that the stage did not repair. The antenna stage's
reroute then left setup met.

Port registers
==============

The tree stage left one ``clk`` port register off the mean by its own
measure (``filtered[4]`` of lane 5, 0.38 ns early). On the extracted routes
the repair stage found bank 0's ``write_address[5]`` late again, with no
free leaf or trunk net near the mean within 300 um::

   clk          port registers 71, mean slow arrival 2.605 ns
     u_filter.g_bank[0].u_bank.write_address[5]$_DFF_P_/CLK       nearest leaf near the mean 802 um away
     u_filter.g_bank[0].u_bank.write_address[5]$_DFF_P_/CLK       3.447 ns: no free leaf near the mean within 300 um

The tree stage had sized ``clkbuf_5_0_0_clk_regs``, the driver of its
branch, up to ``sg13g2_buf_16``. Its two loads ``clkbuf_7_0_0`` and
``clkbuf_7_1_0`` stand about 500 um away and still see 0.83 ns of slew on
the extracted routes, so a larger driver is not the cure: the wire needs a
repeater.

Sign-off checks
===============

No full sign-off run was made on R25. ``signoff run signoff/kwdr.toml
--only slack,clocks,electrical --out`` (a folder of its own, ``-j 6``) ran
on R25's final database at 0b991cb with the pending list of c2c606c, from
01:14 to 01:21:

=========== ====== ===========================================================
check       result figure or what failed
=========== ====== ===========================================================
electrical  pass   all 19 items; it failed only on the pending row for it,
                   which had nothing left to cover (row removed)
slack       fail   37 of 39: hold -0.0115 ns at the fast corner, func and
                   shift, at one endpoint,
                   ``u_filter.u_output.g_buffer[3].high_pixel[7]`` to
                   ``u_drain.u_obuf.g_buffer[3].u_sram.u_macro/A_DIN[39]``
clocks      fail   11 of 16: port skew of ``write_address[5]`` 0.806 ns slow,
                   0.597 ns typical (limit 0.5); clock slew at
                   ``u_input.u_fifo.head_word[20]/CLK`` 513 ps typical
                   (limit 150), a port register on the trunk net
                   ``clknet_7_11_0_clk_regs``
=========== ====== ===========================================================

``make notch-check`` on R25's GDS passes: no shape on any of 35 layers lies
in the notch. The row below the notch now ends one site short (c4152d0).

Trial: a second repair pass
===========================

The repair stage's script ran once more in a scratch session (three
threads, 00:43 to 01:26), on R25's repair-stage database and guides, with
its paths pointed at a scratch folder::

   worst setup slack before -0.089 ns, 9 failing endpoints
   worst setup slack after 0.196 ns, 0 failing endpoints, 4 gates resized
   Inserted 13 hold buffers.
   rerouting 56 nets
   router markers                0

The extraction after its reroute met setup and hold at both corners, with
no failing endpoint. 466d4dd makes this the flow: the make rule runs the
repair script in passes, each in its own session and folder
(``build/post_route/passN``), until a pass meets setup and hold on its
extracted routes, at most three, and the antenna stage reads the last pass.

Causes and next steps
=====================

- ``slack``: the repair stage now runs in passes until the extracted routes
  after its reroute meet setup and hold (466d4dd, above).
- ``clocks``, the late port register: ``clkbuf_5_0_0_clk_regs`` stands at
  (242, 953) um with two loads near it and two, ``clkbuf_7_0_0`` and
  ``clkbuf_7_1_0``, at y = 438 um, 514 um south. The tree stage splits a
  tree net that spans more than 600 um before it moves each tree buffer to
  the centre of its loads, and this net's legs grew long in that move (it
  now spans 892 um). Splitting again after the move, or a chain end on a
  register near the mean at stitching, are the candidates; neither is
  tried yet.
- ``clocks``, the slow clock pin: ``head_word[20]`` of the input FIFO hangs
  on ``clknet_7_11_0_clk_regs``, a trunk net that drives five leaf buffers,
  330 um from its ``sg13g2_buf_8`` driver. The tree stage moved it there to
  bring its arrival near the mean; a trunk move needs a limit on that
  distance or on the pin's slew.
- Sign-off in full on the next build.
