=====================================================
R36 Derived outline, east input column at the notch
=====================================================

R36 builds the base revision in the outline that R35 derived (2,908.80 x
1,942.92 um, notch 1,163.52 x 873.18 um), with the east column of input
buffers against the notch line (3acc51a, R35's record). It reached the
electrical stage; no final database and no sign-off came of it in this
session. This record says how far it came and what stopped it.

Floorplan and placement
=======================

``build/floorplan/fit.rpt``, every group above its least figure:

============================ ========= ========
group                        R36 um    least um
============================ ========= ========
channel A height             223.26    100
channel B height             282.11    100
input channel height         128.23    70
spine width                  372.86    240
drain channel height         140.30    100
drain logic column width     337.60    200
gap between input columns    225.07    40
============================ ========= ========

The utilization check on the floorplan database::

      core area                         4613689 um2
      macros and halos in the core      2498205 um2 (16 macros)
      free area                         2115484 um2
      standard cells                     968799 um2 (53754 cells)
      tie cells, not counted              76263 um2 (10508 cells)
   pass  starting utilization 0.458 of the free area, target 0.46 +- 0.01

The placed database passed ``scripts/check_floorplan.tcl`` (placed
utilization 0.526 of the measured free area, output region density 0.470).
Placement: clk WNS +0.048 ns, ``s_axis_aclk`` +3.767 ns (ideal clocks). The
tree stage met setup and hold at both corners after 669 hold cells, and put
the port registers' mean at 3.354 ns (``clk``) and 1.458 ns
(``s_axis_aclk``).

Route and repair
================

The route stage's first global route overflowed nowhere (no congestion
report; R35: 2,755), and detailed routing ended with 0 router markers and
302 antenna nets for the antenna stage. Setup at global route was -3.038 ns
before repair and -0.112 ns on 55 endpoints after it; slew and capacitance
were repaired there.

The repair stage ran its three passes (7 hold cells in the first, none
after). Each pass left one setup miss, -0.130 ns at
``u_input.u_fifo.head_word[4]``: the FIFO read multiplexer's last gate, a
``sg13g2_a22oi_1`` at (221.8, 1,701.0) um that has no larger drive, drove
0.158 pF to the register at (781.9, 1,712.3) um, 560 um east in the open
rows between the input columns, with 2.05 ns of slew. Sizing found nothing
(``no larger drive helps any failing endpoint``).

The antenna stage left one net after three rounds and after six:
``net16034``, whose SRAM pin ``A_ADDR[6]`` of bank 6 kept a cumulative
Metal3 ratio of 335 against 200, since each round's diode joined the net
above Metal3.

Electrical stage
================

The electrical stage gained two repairs (2b57e4b): a buffer beside a gate on
a failing setup path whose edge is slower than 1 ns, and a buffer beside an
SRAM pin that ``check_antennas`` still reports. On the antenna stage's
database it started from setup -0.100 ns (one endpoint) and fast hold
-0.041 ns (six endpoints, 24 within the 0.02 ns margin), and inserted one
setup buffer, one antenna buffer and 24 hold cells; legalization moved
their neighbours, and 127 nets were rerouted. Its incremental global route
ended congested (``GRT-0115``) in every try:

================================== =========================================
try                                result of the first pass
================================== =========================================
repair stage's guides              diode round refused by the detailed
                                   router (``DRT-0352``), also with
                                   ``grt::set_allow_congestion 1``
no guides, diodes with             routed, 0 markers, 0 antenna nets; 37
``-allow_congestion``              slew misses up to 6.7 ns, setup -1.403 ns
repair stage's guides, diodes with routed, 0 markers; 37 slew misses, setup
``-allow_congestion``              -1.460 ns on 4 endpoints (c5ea564)
================================== =========================================

The worst path of the second try runs from lane 5 into bank 3's
``write_word[3]``: its hold cell stood at (802, 1,096) um, and the net from
its driver at (849, 684) um came out at 0.662 pF, several times the
straight distance, and the other misses lie on nets in the spine between
the bank columns (x = 850 to 910 um, y = 580 to 690 um). The rerouted nets
take long detours where the spine is full; the cause of the congestion was
not found in this session. The stage's passes do not converge on this
database, so no final database was built.
