===============================================
R34 Outline at 46% again, gated trees balanced
===============================================

Release 1.3's clock gates took the FIFO and output-queue entries' write
multiplexers out of the netlist, and R33's cells filled 44.8% of the free
area of release 1.2's outline, which the floorplan check printed as WAIVED.
R34 rebuilds the base revision from the floorplan on in the outline that 46%
gives for the same netlist, and fixes the tree stage's balance of gated
against ungated trees, which set R33's setup slack and its hold delay cells.

Changes
=======

* ``flow/outline.tcl`` derives the smallest outline whose free area inside
  the core reaches A / 0.46 (specification, section Floorplan, Outline), and
  ``flow/settings.tcl`` takes it (aa42fbf)::

     cell area A (scan flops)              968813 um2
     free area A / 0.46                   2106116 um2
     derived rectangle                2969.28 x  1980.72 um
     derived notch                    1187.52 x   892.08 um
     derived die area                     5881312 um2
     derived free area (in the core)      2106405 um2, utilization 46.0 %
     frozen outline equals the derived one

* ``scripts/check_floorplan.tcl`` lost its waiver: 46% +- 1 point passes,
  anything else fails. ``make check-fault`` shows it failing at 44.5% and
  47.5%.
* ``flow/cts.tcl``, section GATED TREES (aa42fbf): a clock gate whose
  registers arrive early is delayed in front of its clock pin, a cell a
  round, until their mean lies within 0.1 ns of the ungated registers' mean
  of the same clock (below).
* ``signoff/kwdr_power.toml`` follows the straps of the smaller outline
  (``make power-sources``, e1b04c9): 640 feed points against 651 (the
  commit message says 641 and 652, counting a comment line).

Floorplan budgets
=================

``build/floorplan/fit.rpt`` of R34 against R33's, every group above its least
figure:

============================ ========= ========= ========
group                        R33 um    R34 um    least um
============================ ========= ========= ========
channel A height             240.95    236.87    100
channel B height             303.73    298.74    100
input channel height         138.06    135.79    70
spine width                  419.42    409.34    240
drain channel height         153.53    149.75    100
drain logic column width     368.80    361.60    200
west leg over input group    537.70    537.70    40
============================ ========= ========= ========

The channels keep their shares of the die's height, so the west leg's
macros no longer keep R31's offsets to the rows. ``pdngen`` found a via for
every rail (R31's first try stopped with PDN-0179 on such a shift), and the
floorplan check counts at least 100 grid vias on every SRAM supply pin. The
input channel (135.8 um) lies between R31's overflowing 130.5 um and R33's
138.1 um; the route stage's global routes had no overflow anywhere.

Gated trees at the tree stage
=============================

We rebuilt R31 (tag v1.2) and R33 (tag v1.3) from their tags in clones of
their own, with the same pinned thread counts, and ran the own clock report
(``scripts/clock_report.tcl``) on their tree-stage databases. Mean slow
arrival of each tree's registers, in ns:

======================================= ============ ============ ============
tree                                    R31          R33          R34
======================================= ============ ============ ============
``clk`` ungated registers               2.629        3.165        3.203
lanes 0 to 7                            2.057-2.689  2.720-2.888  3.125-3.243
drain paths 0 and 1                     2.201, 2.208 2.923, 3.215 3.148, 3.112
configuration (table, curve)            ungated      2.268, 2.555 3.169, 3.173
output-queue entries                    ungated      3.229-3.344  3.235-3.303
``s_axis_aclk`` ungated registers       1.328        1.451        1.437
FIFO entries (``s_axis_aclk``)          ungated      1.410-1.589  1.375-1.533
======================================= ============ ============ ============

The builder builds each gated tree below its gate and hangs the gate on the
main tree as one sink. It balances the two only coarsely, with chains of
``sg13g2_buf_16`` delay buffers at the root: in R33 the ungated register
tree sits behind seven of them (0.90 ns at the slow corner) and the gates'
branch behind six. The small gated trees then arrive early, the lanes by
0.28 to 0.45 ns and the two configuration trees, new in release 1.3, by 0.61
and 0.90 ns. The output-queue entries' and the FIFO's trees come within
0.18 ns, and the capture gates are late on purpose (read lead).

An early gated tree launches early into the late ungated registers and the
SRAMs, whose clock pins hang on ungated leaves, and each such path needs
hold delay. We counted the tree stage's hold delay cells by the clock of
the registers and macros that each one feeds (a cell that feeds several
groups counts in each):

================================ ====== ====== ======
endpoint                         R31    R33    R34
================================ ====== ====== ======
``clk`` ungated registers        197    508    17
tile banks                       398    434    435
output buffers                   80     207    238
input buffers                    66     62     68
``s_axis_aclk`` registers        49     2      7
gated registers                  0      30     16
all hold cells                   678    1,235  776
================================ ====== ====== ======

The rise from R31 to R33 is in the ungated registers (+311) and the output
buffers (+127). The same early trees cost setup where an ungated register
launches into them: R33's worst path at sign-off ended at lane 6's luma
register, whose tree came 0.28 ns early.

R34 delays every early gate in front of its clock pin (section GATED TREES
of ``flow/cts.tcl``): 37 cells on the two configuration gates, the eight
lane gates and the two drain-path gates, each gate's registers within 0.1 ns
of the ungated mean after five rounds (``build/cts/gate_lag.rpt``, which measures the late arrival; the table
above takes the own report's midway arrival). The
output-queue entries come up to 0.12 ns late and are left. The hold cells at
ungated registers fell from 508 to 17; those in front of the SRAMs did not
change.

R33's port skew
===============

Sign-off's ``clocks`` check measured R33's farthest ``clk`` port register,
``u_drain.u_skid.out_data[30]``, at 3.661 ns against a mean of 3.206 ns at
the slow corner. The own clock report on the rebuilt R33's final database
gives the same two figures and shows what the mean is: the mean arrival of
all 7,754 ``clk`` registers, not of the 71 port registers. The port
registers themselves lay between 3.369 and 3.661 ns (mean 3.487), so their
own spread was 0.29 ns. They all stand on the ungated tree, and the early
gated trees (3,900 registers of the lanes and the configuration) pulled the
mean of all registers 0.28 ns below them.

The flow's port-register balance (``flow/port_clocks.tcl``) measures each
port register against the port registers' own mean, so on R33 it found
none over its 0.35 ns window at the tree stage (``read_select[14]`` aside)
or in the repair stage (mean 3.496 ns, nothing moved). The drain column's
clock path itself did not grow much after the tree stage: at the tree stage
the report put ``out_data[30]`` 0.430 ns after the mean of all registers,
behind seven root delay buffers, nine tree levels and a split buffer
(``clksplit_62``), and the routes added 0.026 ns.

In R34 the balanced gated trees bring the mean of all registers up to the
ungated trees', and at the tree stage the port registers lie from -0.216 to
+0.293 ns of it (R33: +0.000 to +0.430). The balance step still measures
against the port registers' own mean. That disagrees with sign-off's
reference and is listed as a weakness. It was not changed in R34, because
a change there restamps the tree stage.

IR drop of R31 and R33
======================

Sign-off's ``ir`` check on the rebuilt R31 and R33 (the same figures as
their release runs: 154.8 and 128.82 mW) put R31's worst ``VDD`` point at
``u_drain.u_obuf.g_buffer[0].u_sram.rdata[58]`` (2,917.97, 884.03 um),
11.3 mV, and R33's at the clock root's delay buffers beside the west pins
(244, 1,474 um), 2.9 mV. R33 drops 2.5 mV at R31's point.

The point lies on the Metal1 rail at y = 884.52 um, the top rail of drain
channel 0, just below output buffer 0's halo. The analysis' current files
show the rail's via stacks to TopMetal1 at every strap up to x = 2,150 um
and none east of it, where the straps cross the output buffer's halo and
its macro grid. The rail's 800 um east of the last via are fed along the
rail alone, so the drop rises to the east end (mV below 1.2 V, by 100 um
of x):

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
run       2000  2100  2200  2300  2400  2500  2600  2700  2800  2900
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
R31       0.6   4.5   5.6   6.6   7.3   9.8   10.7  11.1  11.3  11.3
R33       0.6   0.8   1.1   1.5   1.8   2.3   2.5   2.5   2.5   2.5
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The grid and the rail are the same in both (the same outline, floorplan and
grid script). What changed is the current on the rail east of x = 2,150 um:
R31's cells there drew 0.216 mW (29 flops 0.122 mW, 13 clock buffers
0.072 mW), mostly buffer 0's ungated capture registers and their leaves at
the rail's far end, and R33's 0.110 mW (flops 0.034 mW, clock cells
0.031 mW), since release 1.3 gates the capture registers (open rate 0.11).
So R31 had a local weakness in the grid, a rail without vias under a halo
edge, which its current showed and R33's lower current hides. In R34 the
rail below that halo edge lies at y = 876.96 um and has one via stack east
of x = 2,150 um (at 2,604 um); its 196 cells there draw 0.054 mW and drop
0.53 mV (sign-off's ``ir`` check on R34's final database). The weakness is in the grid
script and is not fixed; it is listed among the open items.

Placement and global route against R33
======================================

R34 was built in the main checkout from synthesis on at aa42fbf (the
synthesis equals R33's: 968,813 um2 with scan flops), with the thread counts
that the make files pin. R33's figures come from its rebuild from tag v1.3,
whose sign-off figures equal R33's release run (128.82 mW, setup
+0.027221 ns, hold +0.021054 ns).

======================================== =============== ===============
figure                                   R33             R34
======================================== =============== ===============
starting utilization of the free area    44.8% (WAIVED)  46.0%
placed utilization (floorplan check)     50.9%           52.3%
placement, clk WNS (ideal clocks)        +0.008 ns       +0.021 ns
tree stage, setup WNS (slow)             -0.023 ns       met
tree stage, hold delay cells             1,235           776
tree stage, clk insertion (all, slow)    2.959 ns        3.226 ns
tree stage, port registers off the mean  +0.000/+0.430   -0.216/+0.293
global route overflow                    0               0
global route, setup WNS (slow)           -0.018 ns (2)   -0.042 ns (5)
global route, hold WNS (fast)            -0.449 ns (169) -0.343 ns (116)
detailed route, markers / antenna nets   0 / 394         0 / 362
======================================== =============== ===============

The global-route figures were read before detailed routing went on (the
route stage writes them and continues). Setup at global route was 24 ps
worse than R33's, within what the repair stage made up on R33, and nothing
overflowed, so the run went on. The congestion reports of the route stage
list no overflowed gcell, so no map was drawn.

Repair, antennas and the electrical stage
=========================================

The repair stage met every corner on its second pass (first pass: setup
-0.007 ns on one endpoint, fast hold -0.020 ns on three). The antenna stage's
diodes then cost lane 5's crossbar select 0.06 ns: sign-off's ``slack``
failed on the first final database at -0.055 ns, on
``u_filter.u_ibuf.g_lane[5].select[5]`` to ``u_filter.g_lane[5].u_lane.base[11]``,
where a ``sg13g2_nor2b_1`` drove 187 fF with 2.37 ns of slew. The
electrical stage now sizes gates on failing setup paths as the repair stage
does (3ce5eca)::

   worst setup slack before -0.048 ns, 1 failing endpoints
   pass 0  fanout15396   sg13g2_buf_1   -> sg13g2_buf_4
   pass 0  _141781_      sg13g2_nor2b_1 -> sg13g2_nor2b_2
   worst setup slack after 0.111 ns, 0 failing endpoints, 2 gates resized

The second electrical pass buffered bank 4's and 5's ``B_MEN`` and its
reroute left bank 4's ``A_MEN`` at 0.423 ns of slew at the fast corner
(limit 0.380), which sign-off's ``electrical`` check failed. The stage now
runs until a pass leaves no miss on its own extraction, at most four times
(0af2727). R34 took three passes (``build/electrical/passes.txt``); the
third left no slew, capacitance or hold miss.

The final database has 956 hold delay cells from the repair stages (R33:
1,688 by the same count), with 133 of them in front of ungated ``clk``
registers (R33: 903) and 798 in front of the SRAMs (R33: 750).

Sign-off
========

``make signoff`` in the main checkout at 682f5e8 (the views of both
revisions committed, every stage up to date from the builds above) ran the
own checks of both revisions and ``signoff run --record`` on both
configurations side by side, from 06:00 to 06:56, and ended in::

   own checks failed: 0
   SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.103e+05 die_area_um2=5.8813e+06 core_area_um2=5.8532e+06 cell_area_um2=1.2347e+06 wire_length_um=5.8302e+06 power_mw=129.36 period_ns=8.474 setup_slack_ns=0.095065 hold_slack_ns=0.021739 timed_endpoints=41150 exceptions=16 excepted_endpoints=3812 max_delays_ns=8.474

``runs/signoff.csv`` is this run's. The floorplan check passed with a
starting utilization of 46.0% (no waiver), and the outline check of the
hand-off GDS found no shape in the notch or outside the die on any of 35
layers.

======================================== =============================== ===============================
figure                                   R33 (release 1.3)               R34
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS                    SIGNOFF PASS, 30 passed
die area                                 5,949,407 um2                   5,881,312 um2 (goal at most 5,900,000)
starting utilization of the free area    44.8% (WAIVED)                  46.0%
power, sustained workload                128.82 mW                       129.36 mW (goal at most 131)
setup slack (slow, func)                 +0.027 ns                       +0.095 ns
hold slack (worst, fast)                 +0.021 ns                       +0.022 ns
clk port skew, slow / typ / fast         0.456 / 0.252 / 0.154 ns        0.366 / 0.261 / 0.209 ns
clock pin slew                           87.0 ps                         81.1 ps
IR drop                                  0.40% VSS, 0.24% VDD            0.55% VSS (6.65 mV), 0.17% VDD
DRC, LVS                                 3 of 3, 12 of 12                3 of 3 (3,046 s), 12 of 12
cell area                                1,242,670 um2                   1,234,700 um2
wire length                              5.747 m                         5.830 m
hold delay cells (repair stages)         1,688                           956
======================================== =============================== ===============================

Power rose by 0.54 mW. By ``make power-breakdown`` on the same database
(sign-off's power check alone, ``build/signoff/kwdr.check``), the clock
trees and gates draw 24.2 mW against R33's 23.8 (the 37 delay cells in
front of the gates among them), the repair buffers 6.0 against 5.9, and the
hold delay cells 1.0 mW as before, although there are 968 of them against
R33's 1,693 in the breakdown's count. We did not find why the fewer hold
cells draw as much. The worst ``VSS`` drop moved to the west edge of the
bank complex (3.3, 1,198 um), 6.65 mV; we did not analyse that move.

Fresh clone
===========

``git clone`` of the main checkout at 0af2727 into a new folder whose
``build/`` started empty, and ``make signoff`` there from 04:31 to 07:57,
thread counts as the make files pin them. The committed views were pulled
into the clone at 6707071 and 682f5e8 while it built, before its sign-off
steps; they are no input of any stage, so no stage was redone. It ended
in::

   own checks failed: 0
   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record

with the figures of the main checkout's run, and its ``runs/signoff.csv``
equals the committed one. Its hand-off views of both revisions, scan chains
and final timing report equal the main checkout's byte for byte. ``lock``
has nothing to compare in a clone.

Release runs
============

At c1995b0 (``runs/signoff.csv`` of the run above; only documents changed
beside it), ``signoff run signoff/kwdr.toml --release -j 4`` and ``signoff
run signoff/kwdr_eco.toml --release -j 4`` ran side by side in the main
checkout, each in its own output folder, from 06:56 to 07:22::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

``lock`` passed 3 of 3 and ``record`` 16 of 16 and 17 of 17. Both note that
the kit's extra DRC rules were not run for a release of over 10,000 cells.
CI (``.ci/run`` in a clone with an empty ``HOME``) passed at the same
commit, 12 of 12 steps in 906 s.

What was not run
================

* No congestion map was drawn, since no global route overflowed.

