============================================
R32 Clock gates and a lighter tree for power
============================================

Release 1.2 (R31) drew 154.8 mW at the sustained workload, against the
chip's budget of 131 mW for the block. ``make power-breakdown`` reads
sign-off's per-instance table (``build/signoff/kwdr/power/instances.tsv``)
and the routed database's clock trees. On R31 it gave:

========================================= ======= ========
group                                     cells   mW
========================================= ======= ========
SRAMs (tile banks 44.1, input 9.6,        16      61.3
output 7.5)
flip-flops                                8,912   43.1
clock tree and clock gates                3,230   36.0
repair buffers                            10,446  6.7
other logic                               49,121  6.9
hold delay cells                          965     0.8
========================================= ======= ========

* Every SRAM port's ``MEN`` is high exactly in its access cycles (58.5% of
  the run for the banks and input buffers, 21.9% for the output buffers),
  so nothing was to be had there.
* The configuration registers (1,363 flops, 7.0 mW) never toggle in the
  run; 1,015 of the FIFO's 1,233 flops and 333 of the output queue's 589
  are quiet. Their leaves drew 7.3 mW more (242, 193 and 90 leaves).
* 1,474 of 1,492 leaf buffers were ``sg13g2_buf_8`` (18.3 mW), 149 dummy
  loads ``sg13g2_buf_8`` (1.1 mW), and the read lead 585 ``sg13g2_buf_2``
  (2.25 mW).

Changes
=======

* RTL (67c9a9c, after the specification change and its review, design
  review PR-1 to PR-7): two gates on the configuration registers, a gate
  for each FIFO entry and each output-queue entry (the gate is the entry's
  write enable), and a gate on each SRAM wrapper's capture register, 50
  gates in all, each behind ``kwdr_clock_gate`` with ``test_mode`` on its
  test enable.
* ``flow/cts.tcl``: leaf buffers become ``sg13g2_buf_4`` and the builder's
  ``sg13g2_buf_8`` dummy loads ``sg13g2_inv_4`` after the tree (67c9a9c);
  the read lead of gated capture registers is built in front of the
  capture gate's clock pin (4873105, after R32a).

R32a, the first build
=====================

Built at 3cb77da from synthesis on. At the tree stage the capture gates
hung high in the tree: bank 7's capture registers came 1.41 ns before its
SRAM clock pin, and seven rounds of leaf buffers still left them 0.61 ns
before it (``build/cts/read_lead.rpt``). The final database missed setup
only on those reads::

   FAIL  -0.140 u_filter.g_bank[7].u_bank.u_sram.rdata[23]$_DFF_P_/D  <- u_macro/A_DOUT[23]
   ... 27 more on bank 7's capture registers, and head_word[33] at -0.024

Sign-off's power check alone on R32a (``signoff run --only power``) gave
129.06 mW. A trial that also delayed every gate whose registers came more
than 0.2 ns before the mean (R32b, not kept) routed worse (-0.422 ns
before repair against R32a's -0.239) and still missed bank 7's lead; it was
stopped in the repair stage.

R32
===

Built at 4873105 from the tree stage on (synthesis, floorplan and
placement are R32a's). Every read lead came to 0.40 to 0.52 ns at the tree
stage, with 67 lead cells in front of the capture gates in place of 585
leaf buffers. The repair stage met setup and hold at both corners on its
second pass; the final database's own timing table is clean.

Sign-off of R32 in the main checkout (views at ccb1c08, ``make
signoff-base``) ended in ``SIGNOFF FAIL kwdr (not signed off): 28 passed;
failed: clocks, electrical``. Power, DRC, LVS, IR drop, equivalence,
crossings, gate-level simulation, coverage and mutants passed, and the
figures were::

   power_mw=128.81 setup_slack_ns=0.048295 hold_slack_ns=0.019942 cell_area_um2=1.2423e+06

The two failures come from this build's scan chains and electrical stage:

* ``clocks``: chain 1 holds only lane and capture trees, so the stitch
  started it on bank 0's capture register ``rdata[10]``, whose clock the
  read lead delays: 0.665 ns after the port-register mean (limit 0.5). The
  own clock report fails on the same register (0.772 ns on its own
  arrivals).
* ``electrical``: ``B_ADDR[0]`` of banks 4 and 5, 0.629 and 0.620 ns of
  slew at the slow corner against 0.595, left by the electrical stage's own
  reroute after it repaired ``B_MEN`` of the same banks. The stage reports
  them itself ("misses after, on the stage's extraction 2").
* The own floorplan check fails its starting utilization: 44.8% of the free
  area against 46% +- 1%. The gates took the entries' write multiplexers
  out of the netlist (synthesized area 3.454 against 3.543 mm2), and the
  outline stays frozen. The check is left as it is and listed as a miss.

The ECO on R32 (E8a) stopped in its electrical step: a resized base buffer
(``wire17775``, ``sg13g2_buf_8``) overlapped a locked neighbour
(DPL-0033), which the stage's own notes name as a known stop.

Power after the change
======================

``make power-breakdown`` on R32's sign-off folder:

============================ ======= ======= =======
group                        R31 mW  R32 mW  change
============================ ======= ======= =======
SRAMs                        61.3    61.3    0
flip-flops                   43.1    30.4    -12.7
clock tree and clock gates   36.0    23.9    -12.2
repair buffers               6.7     5.9     -0.8
other logic                  6.9     6.5     -0.5
hold delay cells             0.8     0.9     +0.2
total                        154.8   128.8   -26.0
============================ ======= ======= =======

The configuration registers now draw 0.001 mW, the FIFO 2.2 mW (4.7), the
output queue 0.7 mW (2.6), the output buffers' capture registers 0.2 mW
(0.9). The FIFO entries still draw about 1.5 mW: their data pins follow
``in_data`` in every beat although their clocks stand. Leaves are 1,212
``sg13g2_buf_4``, 338 ``sg13g2_buf_16`` and 209 ``sg13g2_buf_8`` (10.3 mW
against R31's 18.6). The read lead takes 49 ``sg13g2_buf_4`` and 18
``sg13g2_dlygate4sd3_1`` (0.36 mW against 2.25). The hold delay cells rose
from 965 to 1,639, on paths between gated and ungated trees.

Open rates of the new gates over the workload (GCLK transitions over CLK
transitions, sign-off's activity):

========================================= ===========
gates                                     open rate
========================================= ===========
configuration (2)                         0.000
FIFO entries (16, ``s_axis_aclk``)        0.029 each
output-queue entries (16)                 0.027 each
input-buffer capture (4)                  0.195
tile-bank capture (8)                     0.585
output-buffer capture (4)                 0.110
lanes (8, unchanged)                      0.780
drain paths (2, unchanged)                0.443
========================================= ===========

R33
===

Built at 22a5836 from the stitch on (synthesis, floorplan and placement as
R32a), with chains 1, 2, 5, 6 and 7 starting on ungated input-side flops
taken from chain 4 (``scan start`` lines of ``build/stitch/stitch.log``),
the electrical stage run twice, and on a locked database by buffers only.
The repair stage met timing on its first pass; the electrical stage's
first pass added four hold delay cells and left no miss.

Sign-off's slack, clocks, electrical and power checks on R33 (``signoff run
--only slack,clocks,electrical,power``, its own output folder) all pass::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=128.82 setup_slack_ns=0.027221 hold_slack_ns=0.021054

Port skew 0.456 ns at the slow corner (limit 0.5, farthest
``u_drain.u_skid.out_data[30]``), clock pin slew 87.0 ps.

The first full ``make signoff`` of R33, started at 17:31 in the main
checkout, was not used for the record: a checkout of another branch touched
the working tree for about a second while it ran. Its base side ended in
``SIGNOFF PASS kwdr: 30 passed`` with the figures above; its ECO side
(E8's record) failed ``rebuilt`` and ``frozen`` on the ECO's committed
views and exception list, which 379e5da renewed.

R33's release build
===================

``git clone`` of the main checkout at fef2d74 into a new folder, whose
``build/`` started empty, and ``make signoff`` there from 19:03 to 21:39,
thread counts as the make files pin them. It built both revisions from the
committed files to GDS and views, ran the own checks of both and
``signoff run --record`` on both configurations side by side, and ended
in::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.103e+05 die_area_um2=5.9494e+06 core_area_um2=5.9211e+06 cell_area_um2=1.2427e+06 wire_length_um=5.7471e+06 power_mw=128.82 period_ns=8.474 setup_slack_ns=0.027221 hold_slack_ns=0.021054 timed_endpoints=41157 exceptions=16 excepted_endpoints=3826 max_delays_ns=8.474

The build is R33 again: its scan chains, electrical-stage report and LEF
equal the main checkout's, ``rebuilt`` passed 3 of 3 on each revision
against the views of b5bee75 and 379e5da, and the figures equal those of
the main checkout's run. The own checks passed (``own checks failed: 0``),
the floorplan check with its starting utilization WAIVED (44.8%, floor
44%; specification, section Floorplan, Outline). ``runs/signoff.csv`` is
this run's (9b861e9).

======================================== =============================== ===============================
figure                                   R31 (release 1.2)               R33 (fresh clone, fef2d74)
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF PASS, 29 passed (lock N/A)
power, sustained workload                154.8 mW                        128.82 mW (goal at most 131)
setup slack (slow, func)                 +0.222 ns                       +0.027 ns
hold slack (worst, fast)                 +0.021 ns                       +0.021 ns
clk port skew, slow / typ / fast         0.208 / 0.111 / 0.130 ns        0.456 / 0.252 / 0.154 ns
clock pin slew                           114.9 ps                        87.0 ps
IR drop                                  0.95% VDD (11.3 mV), 0.45% VSS  0.40% VSS (4.76 mV), 0.24% VDD
DRC, LVS                                 3 of 3 (2,560 s), 12 of 12      3 of 3 (2,581 s), 12 of 12
cell area                                1,265,377 um2                   1,242,670 um2
synthesized cells (sign-off's count)     121,638                         110,297
wire length                              5.952 m                         5.747 m
hold delay cells                         965                             1,693
======================================== =============================== ===============================

``make power-breakdown`` on the main checkout's sign-off folder of R33
(the same figures) gives SRAMs 61.3 mW, flip-flops 30.4, clock tree and
gates 23.8 (3,449 cells), repair buffers 5.9, other logic 6.5 and hold
delay cells 1.0 (1,693 cells), 128.82 mW in all, within 0.01 mW of R32's
table above in each group.

Setup slack fell from +0.222 to +0.027 ns. The worst path is lane 6's
input-buffer select to its luma register, a path between an ungated and a
gated tree; the margin is small but met at every corner, and the own
figures were not chased further. Port skew on ``clk`` rose from 0.208 to
0.456 ns (limit 0.5); the farthest port register is
``u_drain.u_skid.out_data[30]``, 3.661 ns against the mean of 3.206 ns at
the slow corner. We did not analyse which part of its clock path grew.

Release runs
------------

At 9b861e9 (``runs/signoff.csv`` of the fresh-clone run; only documents
were edited beside it), with ``build/`` linked to the fresh clone's build
folder, ``signoff run signoff/kwdr.toml --release -j 7`` and ``signoff run
signoff/kwdr_eco.toml --release -j 7`` ran side by side in the main
checkout, each in its own output folder, from 21:41 to 22:01::

   SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

``lock`` passed 3 of 3 and ``record`` 16 of 16 (the figures within 2% of
``runs/signoff.csv``) on each. Both runs note that the kit's extra DRC
rules were not run for a release of over 10,000 cells. The tag ``v1.3``
marks the commit of the documents that report these runs.

Not run or not met
==================

* The floorplan check's starting utilization (44.8% against 46% +- 1%)
  failed on R32 and R33 and failed CI on 4d1e405. Since 379e5da it reads
  WAIVED down to a floor of 44%, for the frozen outline, as the
  specification's section Floorplan, Outline now says; 43.5% and 47.5%
  still fail (``make check-fault``). The requirement's 46% is not met by
  release 1.3's netlist; the waiver is no pass.
* The electrical stage's locked mode (buffers only) was tried on E8a's
  routed database in a scratch folder: four buffers, no miss after, no
  placement stop. Inside E8's full builds it had nothing to repair.
* Scan-shift power, with every gate open, was not measured.
* Release 1.2 was not rebuilt from its tag in this release's work.
