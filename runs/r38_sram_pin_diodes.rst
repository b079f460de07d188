=======================================
R38 Antenna diodes at the SRAM pins
=======================================

R38 is R37's design with antenna diodes at the SRAM pins and a buffer
beside each SRAM input that ``check_antennas`` puts within the macro's own
share of the antenna limit, built by make from synthesis to hand-off views
in a build folder that started empty, with the flow of fff026a, 12 threads
for routing and 8 for the other stages. Synthesis, floorplan and outline
are R37's (same RTL and scripts); the figures below are from this build.

Why
===

Sign-off passed R37 and E10 with ``antenna`` (``check_antennas`` on the
routed wires) and ``drc`` (the kit's decks, its antenna deck among them),
while their GDS broke the kit's antenna rule at two SRAM address inputs by
a stricter copy of the kit's deck, in which a diode or a driver counts for
a gate only from the metal layer that joins it: bank 0's ``B_ADDR[8]``
(net ``net15971``, a cumulative ratio of 274 on Metal2) and bank 4's
``A_ADDR[1]`` (``net16050``, 246 on Metal3), against 200. R37's and E10's
builds are not on this machine, and the stricter deck was not run on them
here. ``check_antennas`` reads an SRAM pin's gate area and partial metal
area from the macro's LEF; the macro's own wire from the pin to its gates
in the layout takes up to 41% of the limit. The kit's deck counts a diode
that joins the net on any layer, so a long lower wire that only a higher
metal joins to its diode passes it.

Changes (fff026a)
=================

* ``flow/macro_diodes.tcl``, in the placement stage, with the capture
  registers and before legalization: an ``sg13g2_antennanp`` in a slot of
  its own in the first three rows outside the halo, in line with each SRAM
  input, marked ``FIRM``, and one beside each gate that an SRAM output
  drives. An input whose net has no other load and whose driver lies within
  80 um gets none (the tie cells of the constant inputs). The clock pins'
  slot diodes stay unconnected until the route stage, after the tree.
* The route stage, before its first global route and again after its
  repairs, connects each slot diode to its pin's present net and adds a
  diode, by legalization, at each input or gate left without one within 25
  um (beyond the halo for an input). The repair and electrical stages
  reconnect a slot diode whose pin an edit has moved to a new net.
* The electrical stage reads ``check_antennas -verbose`` for each SRAM
  input net that is not a clock's and puts a ``sg13g2_buf_4`` beside each
  pin whose cumulative ratio on a metal layer that no diffusion joins is
  over 118 (59% of 200), as it did for pins over the limit.
* ``make strict-antennas`` (own check, verification notes, section
  Antennas at the SRAM pins).

Trials on the way
=================

A first build placed the diodes by legalization alone, near the pins; it
was stopped in its repair stage. At placement 130 of its 784 input diodes
lay more than 50 um from their pins, among the tie cells of the constant
inputs, up to 280 um. The stricter deck on a GDS written from its routed
database (before the antenna stage; 762 gates over 200, 758 of them in
standard cells, which the antenna stage repairs) listed two SRAM nets:
ibuf 1's ``A_DIN[22]`` (292 on Metal3; its driver 245 um west, its three
diodes 44 to 95 um north-east of the pin) and bank 7's ``B_ADDR[2]`` (271
on Metal2).

A second build with slot diodes and a driver reach of 60 um stopped at
the route stage's overflow check (17 against the stage's limit of 10, in
gcells at x = 1,720 to 1,750 um, y = 900 to 1,072 um, the east end of the
channel between banks 6 and 7). Ties that the slots had pushed just past
60 um then drew 498 more diodes in the route stage. With a reach of 80 um
(a wire of 80 um and a third more for detours stays near a ratio of 105,
under the 118 that the macro leaves), the route stage added 129 and the
overflow was 0. No other change came between the two; the overflow's
cause was not shown further.

On this build's routed database (before the antenna stage), the stricter
deck listed 707 gates over 200, two of them inside an SRAM: bank 2's
``B_MEN`` (``net20976``, 357 on Metal3). Its slot diode lay 26 um above the
pin, in line, and the router joined it on Metal4, above a 330 um Metal3
wire from the pin: hence the electrical stage's buffers. ``check_antennas``
gave that pin 340 on Metal3, a violation the antenna stage then repaired.

Stages
======

The placement stage moved 528 capture-path cells to the SRAM pins and put
894 slot diodes at inputs and 528 diodes at gates that outputs drive; 3,362
inputs had a lone driver within 80 um. The route stage connected the clock
pins' slot diodes and moved the others to their pins' present nets, and
added 129 diodes at inputs and 90 at gates (``build/routed/route.rpt``)::

   global overflow     0
   router markers      0
   antenna violations  314

The repair stage lifted five late branches of port registers in its first
pass (``clk`` mean 3.586 ns, 17 leaves more than 350 ps after it), put in
three hold delay cells and left the fast corner 0.066 ns short at five
endpoints; the second pass met setup and hold at both corners. The antenna
stage went from 318 nets to 0 in two rounds. The electrical stage ran two
passes. In the first, ``check_antennas -verbose`` put one SRAM input over
118, the output buffer 2's ``A_DIN[10]`` (136.7 on a layer without a
diffusion), which got a ``sg13g2_buf_4`` beside it (``antenna_buffer_021537``), and eleven hold delay
cells went in; the second put in one more delay cell and left no miss.
The final database holds 2,140 antenna diodes: 894 slot diodes, 747 more
at SRAM pins and gates, and 499 from the antenna rounds.

Strict antenna check
====================

``make strict-antennas`` on R38's final GDS (22 minutes, four threads,
``build/strict_antennas/kwdr``)::

   gates over the limit of 200: 2; over 220: 0; markers of other rules: 0
   standing  Metal4    ratio    200.4  u_filter.g_lane\[6\].u_lane.base_delay\[23\]$_DFF_P_ (sg13g2_sdfrbpq_1), ...
   standing  Metal4    ratio    200.4  u_filter.g_lane\[6\].u_lane.base_delay\[23\]$_DFF_P_ (sg13g2_sdfrbpq_1), ...
   strict antennas: pass, 2 gates between 200 and 220

No gate inside an SRAM is over the limit. Both listed gates are in one scan
flop of lane 6, at 200.4 on Metal4, within the 220 that may stand.

Sign-off
========

``make signoff-base`` at 3693d3c (R38's views committed, every stage up
to date from the build above), beside the ECO stages and the strict check,
ran the own checks (``own checks failed: 0``; starting utilization 0.458
of the free area on the floorplan database) and ``signoff run
signoff/kwdr.toml --record -j 8``::

   SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_cycles_per_tile=2048 synth_cells=1.103e+05 die_area_um2=5.6516e+06 core_area_um2=5.624e+06 cell_area_um2=1.2371e+06 wire_length_um=5.5392e+06 power_mw=128.11 period_ns=8.474 setup_slack_ns=0.19311 hold_slack_ns=0.00231 timed_endpoints=41162 exceptions=16 excepted_endpoints=3836 max_delays_ns=8.474

======================================== =============================== ===============================
figure                                   R37                             R38
======================================== =============================== ===============================
verdict                                  SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
SRAM inputs over 200, stricter deck      2 (274, 246)                    0
die area                                 5,651,566 um2                   5,651,566 um2
power, sustained workload                127.68 mW                       128.11 mW (goal at most 131)
setup slack (slow, func)                 +0.164 ns                       +0.193 ns
hold slack (worst, fast)                 +0.009 ns                       +0.002 ns
clk port skew, slow / typ / fast         0.346 / 0.286 / 0.247 ns        0.360 / 0.251 / 0.207 ns
clock pin slew                           78.5 ps                         82.8 ps
IR drop                                  0.64% VSS (7.66 mV), 0.14% VDD  0.73% VSS (8.8 mV), 0.10% VDD
DRC, LVS                                 3 of 3 (2,431 s), 12 of 12      3 of 3 (2,872 s), 12 of 12
cell area                                1,228,010 um2                   1,237,132 um2
wire length                              5.494 m                         5.539 m
======================================== =============================== ===============================

The worst hold slack, +0.002 ns at the fast corner, is at
``u_drain.u_skid.out_data[12]`` from ``entry[441]``. The electrical stage
had that endpoint within its 0.02 ns margin and put no delay cell in front
of it, because its setup slack (0.666 ns) is under the stage's 1 ns
reserve (``build/electrical/pass2/hold.rpt``), as for R37's worst endpoint
in the same skid.

Rebuilt in a fresh clone
========================

``make signoff`` at 81dbc21 (flow unchanged since fff026a), in a fresh
clone whose build folder started empty, built R38 again at the same
pinned thread counts: its ``final.v`` and ``final.def`` equal this
record's byte for byte. The base revision's own checks passed (0
failed), and::

   SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record

with the figures above (DRC 2,260 s). ``lock`` had no locked copy outside
the project's folder; ``signoff run signoff/kwdr.toml --only lock`` in the
checkout at df7fd13 passed, 3 of 3.

What was not run
================

* ``make power-breakdown`` was not run on R38, so its hold delay cells
  were not counted.
* No ``signoff run --release`` was run on R38.
* The share of the macro's own wire in the strict deck's ratio at an SRAM
  input (the basis of the 118 margin) was not measured.
