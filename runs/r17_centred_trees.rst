===========================================================
R17 Trees at the centre of their loads, routed and repaired
===========================================================

``make cts route antennas post-route gds handoff`` on R16's stitched
database (R12's placement), with the flow of 8c4e45e (trees and route
stage) and c92f26c (antenna and repair stages). Route, antenna and repair
stages at 12 threads, the others at 6.

Clock trees (8c4e45e)
=====================

As R16, and then every tree buffer below the roots moves to the centre of
its loads, the lowest first (726 buffers), after 96 buffers split the tree
nets spread over 600 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold after the trees, both corners, placement parasitics
     - met (no failing endpoint)
   * - hold buffers
     - 1,313
   * - port-register clock arrival, ``clk``, slow corner
     - 3.702 to 4.221 ns, mean 3.789 ns (``make clock-report``)
   * - port-register clock arrival, ``s_axis_aclk``, slow corner
     - 1.746 to 2.057 ns, mean 1.781 ns
   * - SRAM clock pins, slow corner
     - 3.750 to 4.178 ns
   * - SRAM clock lead over the capture registers, slow corner
     - 0.405 to 0.484 ns
   * - clock pins over 0.25 ns of slew, slow corner, placement estimates
     - 4 (tried on the same stitched database before the run)
   * - the same on the first global route
     - 28, none of them a register's; the worst 1.385 ns at the root
       buffer of lane 1's gated tree, 0.96 to 0.98 ns at the two loads of
       the ``clk`` port's net

Route stage
===========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - final global route: overflow
     - 5 (limit 10)
   * - final global route: setup, slow
     - -0.518 ns, 14 endpoints
   * - final global route: hold, slow and fast
     - -1.529 ns (115 endpoints), -1.150 ns (244 endpoints)
   * - final global route: clock pins over 0.25 ns of slew, slow
     - 27, none of them a register's; the worst 1.92 ns at a split buffer
       of ``clknet_7_7_0_clk_regs``, 1.63 ns inside lane 5's gated tree
   * - detailed route
     - 0 router markers after its iterations (32.8 minutes), 5.96 m of
       signal wire, 339 antenna nets left to the antenna stage
   * - route stage in all
     - 77 minutes at 12 threads

Sign-off's timing checks on the routed database
===============================================

``signoff run signoff/kwdr.toml --only slack,clocks,electrical -D
database=build/routed/kwdr.odb --out build/signoff/r17_routed`` on the route
stage's database, before antennas, repair and fill (R14 ran the same checks
on R13's):

.. list-table::
   :header-rows: 1

   * - check
     - R14 (R13's routes)
     - R17's routes
   * - setup, slow
     - -2.984 ns, 932 endpoints
     - -0.445 ns, 7 endpoints (crossbar select register to lane 3)
   * - hold, slow / fast
     - -1.148 ns (236) / -0.927 ns (404), bank address registers to SRAM
       address pins
     - -1.146 ns (115) / -0.887 ns (240), scan shift paths from lane 0 into
       lane 5's gated tree
   * - removal, fast
     - -0.059 ns (3)
     - -0.202 ns (4), FIFO pointer synchronizer
   * - clock-pin slew, typical (at most 150 ps)
     - 13 pins over, 636 ps
     - pass
   * - port skew, ``clk``, slow (at most 0.5 ns from the mean)
     - 1.263 ns (a chain-head capture register)
     - 1.350 ns, ``u_filter.u_crossbar_read.g_lane[6].select[6]``, 2 of 71
       over; ``s_axis_aclk`` passes
   * - slew and capacitance, slow
     - 312 slew and 129 capacitance misses
     - 9 slew misses, all on one net: the scan enable of the eight lane
       clock gates, 3.76 ns (limit 2.51); capacitance passes

The SRAM clocks no longer trail their address registers: the worst hold
miss is a scan shift path, and none of the paths in the fast corner's hold
report (the worst of each path group; the other misses were not listed)
ends on an SRAM pin. The worst hold path enters lane 5's gated tree, whose
root nets are among the slowest clock nets of the global route.

Antenna stage
=============

``make antennas`` (c92f26c): antenna nets before each round 339, 12 and 2
(537, 19 and 2 diodes), 0 after the third round; about 30 minutes at 12
threads.

Repair stage on the extracted routes
====================================

First attempt (e7f6992): the stage's extraction now agreed with sign-off's
within 0.1 ns (setup -0.353 ns, hold -1.117 ns slow and -0.870 ns fast,
against -0.445, -1.146 and -0.887 ns). Its repair placed 30 buffers for 22
fanout misses and 444 hold buffers for 352 hold endpoints, resized 4 cells
for 8 setup endpoints, and rerouted 2,525 nets; the detailed router then
stopped on 81 non-orthogonal wires at SRAM pins (``DRT-1010``). The antenna
stage's database holds those nets as orthogonal paths (read back with
``odb::dbWireDecoder``: no diagonal segment in any net), so the extraction
in the same session had rewritten them. Extraction now runs in a session of
its own (``flow/extract.tcl``, 2cf9205 and 534119d) and the stage reads its
SPEF copies.

Second attempt (9c82f99, 23 minutes at 12 threads), after one more stop:
its port-register moves had put an ungated bank register on a leaf of lane
5's gated clock, which would have changed the function; a register now only
moves to a leaf of its own clock source.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - before the repair (own extraction)
     - setup -0.353 ns (6 endpoints); hold -1.117 ns slow (126), -0.870 ns
       fast (253); 29 clock pins over 0.25 ns of slew, none a register's
   * - port-register clock moves
     - 7 registers of ``clk`` to leaves near the mean arrival (3.757 ns),
       one of them moved 860 um (``u_filter.g_bank[0].u_bank.write_address[5]``)
   * - repairs
     - 30 buffers for 22 fanout misses, 444 hold buffers for 352 endpoints,
       4 cells resized for 8 setup endpoints
   * - reroute
     - 2,510 nets, 0 router markers, 24 antenna nets
   * - after the repair (own extraction)
     - setup -2.501 ns (114 endpoints); hold met slow, -0.006 ns fast (3
       endpoints)

The repair closed hold but broke setup: the worst paths run through
``sg13g2_buf_1`` fanout buffers that the stage's ``repair_design`` placed
(``fanout22825``: 2.69 ns). Fixes committed after this run, not run in this
record: no slew, capacitance or fanout repair in this stage, port registers
move at most 150 um (aa3f87f), and antenna rounds after the reroute
(3696aae).

Build notes
===========

A stage started by mistake after 2cf9205 (whose change to
``flow/procs.tcl``, an input of the tree, route and antenna stamps, was then
moved to ``flow/extraction.tcl`` in 534119d) rewrote the tree stage's stamp
and emptied its log before it was stopped. The stamps of the tree, route and
antenna stages were then written again by ``scripts/hash_stamp`` from the
committed files that built them, dated before their outputs, so that make
kept R17's databases; the tree stage's log was put back from a copy of the
run's output.
