=====================================================================
R27 Clock trunks on TopMetal1, registers off trunk nets, from the tree
=====================================================================

R25 and R26 failed sign-off's ``clocks`` check on two registers (see
R26's full sign-off run):

- bank 0's ``write_address[5]``, the end of scan chain 2 and so a port
  register, 0.81 ns after the clk port registers' mean at the slow corner
  (limit 0.5);
- ``u_input.u_fifo.head_word[20]``, whose clock pin saw 480 to 513 ps of
  slew at the typical corner (limit 150).

Causes
======

Read from R25's and R26's databases:

- ``write_address[5]`` hangs under ``clkbuf_5_0_0_clk_regs``, whose net
  reaches 515 um from its driver to its farthest load but routed 2,288 um
  (Metal2 99, Metal3 430, Metal4 788, Metal5 972 um): the SRAMs obstruct
  Metal1 to Metal4, Metal5 runs horizontally, so a trunk that crosses a
  bank column vertically has to go round it. Its loads saw 0.81 to 0.84 ns
  of slew at the slow corner on the global routes, and the branches below
  it came late. ``clknet_7_1_0_clk_regs`` (2,233 um routed) and
  ``clknet_7_11_0_clk_regs`` (1,725 um) are of the same kind.
- ``head_word[20]`` is not a leaf's register: the tree builder hung it
  straight on the trunk net ``clknet_7_11_0_clk_regs``, 330 um from the
  trunk's ``sg13g2_buf_8``. 68 registers in all sat on nets that also drive
  tree buffers, over 100 um from the driver.

Changes (52ca1f3, 103fced, 88ea0ab, 87e4193)
=============================================

- Clock nets may route on Metal2 to TopMetal1 (``flow/clock_layers.tcl``),
  in every stage from the tree on; TopMetal1 is the only vertical layer
  above the SRAMs' obstructions and has 0.013 ohm/um against 0.44 below.
  Signal nets stay on Metal2 to Metal5. The estimates take TopMetal1's RC
  from the technology LEF. The detailed router refuses its own layer
  options (DRT-0509) and keeps the layer range that it first sees in a
  session, so pin access and detailed routing run with the range widened
  to TopMetal1, and global routing with the stage's ranges. The intent was
  that the global router's guides keep signal nets on Metal5 and below;
  they do not (see below). The first two
  starts of R27's route stage stopped with DRT-0155 before that was found
  (103fced, 88ea0ab); 87e4193 routed.
- Registers over 100 um from the driver of a trunk net move to the nearest
  leaf of the same clock source that has fewer than 7 sinks, within
  150 um, in place of one of the builder's dummy loads there
  (``registers_off_trunks``, ``flow/procs.tcl``). The rest stay.

Both were judged before routing with ``scripts/tree_trial.tcl`` on scratch
tree-stage databases from R25's scan database (global route, four threads):

========================================== ============ ============== ============
trial                                      R25's tree   TopMetal1      both (R27)
========================================== ============ ============== ============
clock pins over 0.25 ns of slew, slow      27           10             5
worst of them                              0.834 ns     0.774 ns       0.472 ns
clk port registers around their mean       -0.16/+0.82  -0.22/+0.30    -0.20/+0.27
``write_address[5]`` against the mean      +0.818 ns    +0.160 ns      +0.170 ns
========================================== ============ ============== ============

The R25 column ran the same script with ``set_routing_layers -signal
Metal2-Metal5`` in place of ``routing_layers``; it matched R25's routed
figures (+0.84 ns, 0.835 ns).

The build
=========

A second checkout (branch r27-build: 52ca1f3 with the three routing-layer
commits cherry-picked, d92f908, whose files equal 87e4193's but for
``scripts/tree_trial.tcl``) with a build folder that
holds copies of R26's synthesis, floorplan, placement and scan folders and
their stamps, so that every stamp up to the scan stage held and make
started at the tree stage: ``make -j2 handoff handoff-eco``. Threads as
pinned in the make files: 6 for the tree stage, 12 for routing, the repair
stage and the antenna stage.

Tree stage (twice, the second run after the layer files changed; its
database was byte for byte the first's): 54 registers moved off trunk
nets, 14 stayed (no leaf within 150 um); 281 leaf buffers centred, 102
split buffers, 24 clock buffers sized up; 623 hold buffers; setup and hold
met on placement estimates.

Route stage, 04:35 to 05:20 (detailed route 29 minutes): global-route
overflow 0, 0 router markers, 359 antenna nets for the antenna stage.
After the route stage's repairs on the global routes, setup -0.840 ns at 109
endpoints at the slow corner (R25 -0.281 ns); the first global route had
-1.977 ns at lane 5's ``base[4]`` before repair. Lane 5's gated tree, whose
trunk had 0.8 ns of slew in R25, now clocks its registers earlier, and the
paths from the banks' read-capture registers into the lanes lost that
margin. Clock pins over 0.25 ns of slew on the global routes: 3 (0.459 ns
at ``clksplit_89``, 0.438 ns at the two loads of ``clk_root``).

Repair stage, one pass, 05:20 to 05:33: setup -0.882 ns at 47 endpoints on
the extracted routes (the config write decode into ``u_config.cfg_knot``),
+0.319 ns after sizing 8 gates; 2 hold delay cells; after its reroute setup
and hold met at both corners, so the verdict was "met" and no second pass
ran. No port register off the mean by the stage's own measure, and no
register moved.

TopMetal1 use
=============

Read from the repair stage's database with ``report_wire_length -net *
-detailed_route -verbose``: 361 nets have wires on TopMetal1, 137 mm in
all, and only 11 of them are clock nets (3.8 mm). The route stage's guides
put 415 nets on TopMetal1. So the global router, given a clock range up to
TopMetal1, also routed about 400 signal nets there, against the intent of
``flow/clock_layers.tcl``, whose comment says that the guides keep signal
nets on Metal5 and below; the second start's DRT-0155 was already on a
signal net (``_000000_``). The routes are clean by the router and the
hand-off abstract already obstructs TopMetal1 over the L; sign-off's
``routing``, ``antenna`` and ``drc`` checks judge them. The comment was left
as it is in R27's flow, because the file is an input of the tree stage's
stamp and a change would have rebuilt R27 from the tree stage.

Antenna stage, finish, views
============================

Antenna stage, 05:33 to 06:15: 360 nets, then 3, then 0 after three rounds
of diodes. Each round's detailed route converged more slowly than in R25:
the first took 21 iterations (6,283 markers at the first, shorts and
spacing on Metal4, Metal5 and TopMetal1 in the last ones) against 5, about
25 minutes. The final database meets setup and hold at both corners by the
flow's extraction. GDS and hand-off views by 06:18.

Sign-off's three checks
=======================

``signoff run signoff/kwdr.toml --only slack,clocks,electrical -j 4`` in
its own output folder on R27's final database, 06:22 to 06:31, with the
pending list of 87e4193 (rows ``kwdr:clocks`` and ``kwdr:slack``):

- ``electrical`` passes, 19 of 19.
- ``slack`` passes every item (setup +0.364 ns, hold +0.006 ns) and fails
  only on its pending row, which had nothing left under it.
- ``clocks`` passes every item and fails only on its pending row: no port
  register more than 0.5 ns from its clock's mean, and no clock pin over
  150 ps of slew at the typical corner.

Both rows were removed for the full run.

Full sign-off run
=================

``make signoff-base`` in R27's checkout, moved to 603f40e (R27's views and
the pending list without the two rows; no flow file changed since
87e4193, so no stage was redone), from 06:30: the own checks, then
``signoff run signoff/kwdr.toml --record -j 8`` from 06:37. The ECO
stage (E4, below) ran beside the own checks until 06:43.

Own checks (``build/own_checks.log``): floorplan and utilization (0.459 of
the free area), four-state reset, scan shift through all eight chains of
the final netlist, clock-leaf check (20 gain-select registers each with a
leaf of at most 7 sinks within 13 um), both clock reports and the notch
check pass; none failed.

Result::

   SIGNOFF FAIL kwdr (not signed off): 29 passed; failed: routing

- ``routing`` fails its ``top_layer`` item: 352 nets above Metal5, the
  locked ``top_layer`` (``_000000_`` on TopMetal1 at 1,574.66, 1,388.94 um
  first). The specification's limit holds for clock nets as well as signal
  nets; TopMetal1 is for supply only (``top_supply_layer``). The TopMetal1
  range was added without reading that limit.
- ``clocks`` passes, 16 of 16, and ``slack`` 39 of 39 (setup +0.364 ns,
  hold +0.006 ns), ``electrical`` 19 of 19, ``rebuilt`` 3 of 3 against
  R27's committed views.
- ``drc`` passes 3 of 3 (4,579 s) and ``lvs`` 12 of 12.

Consequence
===========

R27 cannot be signed off, and the flow gave up the TopMetal1 range
(247f7b8): every stage again sets Metal2 to Metal5 for all nets. The tree
stage keeps ``registers_off_trunks``. A trial of that tree stage
(``scripts/tree_trial.tcl`` on a scratch tree-stage database from the same
scan database, global route, four threads, 06:58 to 07:09) gives:

========================================== ============ ============
trial                                      R25's tree   Metal5 with
                                                        trunk moves
========================================== ============ ============
clock pins over 0.25 ns of slew, slow      27           24
worst of them                              0.834 ns     0.693 ns
``write_address[5]`` against the mean      +0.818 ns    +0.744 ns
``head_word[20]``                          on a trunk   on a leaf
========================================== ============ ============

So ``head_word[20]``'s clock slew is mended within the limits, and
``write_address[5]`` is not: the row ``kwdr:clocks`` is back in the pending
list with R26's figures.

One Metal5 fix was tried and dropped, in the scratch checkout only (not
committed): after the tree stage's port-register balance, a global route
of the whole design, and for each port register still more than 0.35 ns
late on its estimates a ``sg13g2_buf_8`` of its own beside it, driven from
the net of its own clock path whose driver's output plus 0.25 ns came
nearest the mean. It gave ``write_address[5]`` a buffer on
``clknet_5_0_0_clk_regs`` (+0.640 ns on the tree stage's global route,
-0.122 ns expected), but the trial's global route put it at +0.720 ns, and
the extra detoured wire raised that net's slew from 0.68 to 1.37 ns. The
lateness is in the detoured wire, not in the number of buffers, so a fix
has to shorten or split that wire (a trunk routed through the channel east
of the bank column, or repeaters at the detour), which has not been
written.

E4, the ECO on R27
==================

``make handoff-eco`` in the same run, from about 06:17 to 06:43: 64 cells
added (60 gates, 2 flops, 2 tie cells, no hold buffer), 4 removed (the
three gates of E2 and E3, and the base revision's antenna diode
``ANTENNA_175``, which ``[frozen]`` in ``signoff/kwdr_eco.toml`` does not
list), 0 moved; 64 new nets and 59
existing nets rerouted; setup and hold met at both corners by the stage's
extraction before and after. E4 is built on a database that fails the
routing limit, so it had no sign-off run and its views were not committed;
``views/eco/`` keeps E3's.

