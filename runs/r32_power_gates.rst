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
``u_drain.u_skid.out_data[30]``), clock pin slew 87.0 ps. The full
``make signoff`` of R33 and the ECO on it (E8) had not ended when this
record was written; they are the next runs of release 1.3.

The full ``make signoff`` started on R33 at 17:31 had not ended when this
record was written. Its ECO side (E8, on R33) had already shown two
failures that belong to the ECO's configuration and views, not to the
gates: ``rebuilt`` (views/eco still holds E7's views) and ``frozen`` (its
exception list names the three cells that the ECO removed from R31's
netlist, ``_129473_``, ``_129477_`` and ``_137231_``, while on R33's
netlist it removes ``_113885_``, ``_113889_`` and ``_121604_``). Both need
the ECO's views and the exception list taken from E8 before its sign-off
is run again.

Not run or not met
==================

* The floorplan check's starting utilization (44.8% against 46% +- 1%)
  fails on R32 and R33, as above.
* The electrical stage's locked mode (buffers only) was tried on E8a's
  routed database in a scratch folder: four buffers, no miss after, no
  placement stop. It has not run inside a full ECO build yet.
* Power of the ECO revision was not measured.
