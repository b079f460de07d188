===========================
Kampenwand-WDR verification
===========================

The engine is checked against a bit-exact reference model
(``model/kwdr_model.py``). ``tests/gen_cases.py`` synthesizes eight tiles
and two configuration packets, runs them through the model and writes the
stream beats and the expected output packets into ``tests/cases/``.
``tests/test_model.py`` checks the model's own arithmetic on hand-computed
values.

The testbench ``tb/kwdr_tb.sv`` was written from the specification and the
interface document, not from the RTL. The checks added later for surviving
mutants were designed after reading the mutated lines. The bench drives the input stream as a DMA
would, takes the output stream as the color stage would, and compares every
output beat and every ``m_axis_tlast`` with the model's packets. The port
rules are checked in every cycle once reset has acted: AXI4-Stream stability
on the output, no ``m_axis_tvalid`` while ``rst_n`` is low or when no packet
is due, ``s_axis_tready`` low in every reset and within 3 bus edges of
``rst_n`` falling, the release bounds after each kind of reset, and no unknown value on a
control output. The RTL carries its own assertions on the memories: no tile
bank reads and writes one address in a cycle, no pass reads a sample before
the pass before has written it, and no input or output buffer is written by
one side while the other owns it.

Bench runs
==========

Each run is one entry of the bench's plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it does
   * - ``test=workload``
     - Tiles 0 to 7 back to back at the full bus rate with ``m_axis_tready``
       high. Prints ``FIGURE cycles_per_tile``, the mean interval between
       the starts of output packets 3 to 7, and fails above 2,176.
   * - ``test=config``
     - Configuration packets between tiles (A, B, a packet that restores
       the reset values with junk in unused bits and unlisted addresses),
       then packet A as 119 one-beat packets into an idle core, which must
       never hold the DMA.
   * - ``test=backpressure``
     - ``m_axis_tready`` low for 700 cycles in mid-drain and for 2,500
       cycles at the end of a packet while more tiles are queued. The DMA
       must be held, and every tile must still be exact.
   * - ``test=bus_reset``
     - Four bus resets that cut tiles (one of 3 ns), a beat offered in the
       first cycle after each, 16 short bus resets into an idle block at
       stepped clock phases for the release bounds, and bus resets 0 to 7
       edges after a tile's last beat. Inside the load window the tile's
       output packet is optional.
   * - ``test=core_reset``
     - Ten core resets: in mid-drain, as a 3.1 ns pulse, behind a full
       FIFO, overlapping bus resets in both orders, and in each pass of a
       tile. The tail of a cut packet must be discarded and the configuration
       must return to its reset values.
   * - ``test=core_reset_in_config``
     - A core reset at beat 60 of packet A; the rest of A follows with its
       ``s_axis_tlast`` and must be discarded.
   * - ``test=broken_config``
     - Packet A's first 12 beats, then a beat with ``s_axis_tuser`` low; the
       next tile must show exactly those 12 beats applied. Then the same 12
       beats with a 13th, last beat that has ``s_axis_tuser`` low.
   * - ``test=framing``
     - A short, a long, a ``s_axis_tuser``-rising and a one-beat tile, each
       answered by one unity-gain packet in order. Then a tile without
       ``s_axis_tlast`` that swallows the next tile, and a short one without
       it that swallows a configuration packet.
   * - ``test=bus_reset_in_config``
     - Bus resets inside a configuration packet, during a discard and
       during a long tile's discard (its unity packet must appear), then
       the second review's SR-1 sequence (A, an A-valued copy of B's
       registers, B, then a long and a short bus reset with the bus idle).
   * - ``test=stalls``, seeds 1 and 2
     - 30% random gaps on the input and bursty random ``m_axis_tready``.

Results
=======

Figures from ``signoff run signoff/kwdr.toml --only
design,bench,coverage,mutants`` on the RTL of commit fcda638.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 11 runs
     - pass
   * - ``bench_cycles_per_tile``
     - 2,048 (the specification's limit is 2,176)
   * - line coverage
     - 99.7% (725 of 727)
   * - branch coverage
     - 99.0% (302 of 305)
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 16 of 20 caught
   * - four-state reset run (``make xprop``, Icarus)
     - no unknown control output after reset

The four-state run also prints four assertion messages from the drain's
sequence checks before reset has acted, because the registers they read are
unknown then. The run does not judge them; the RTL runs of sign-off start
from zeros and do not show them.

Surviving mutants
=================

Three control mutants survive sign-off's draw, in both revisions. The
figures below come from ``signoff run signoff/kwdr.toml --only
coverage,mutants -j 3 --out build/signoff/kwdr.mutants`` at 184fd6d, and
from the same command on ``signoff/kwdr_eco.toml`` (``--out
build/signoff/kwdr_eco.mutants``) after ``make eco-tree``. ``make mutants``
and ``make eco-mutants`` run the same checks on more cores.

======== ================== ================== ============ ============= ============
revision lines              branches           all modules  control logic survivors
======== ================== ================== ============ ============= ============
base     99.7% (721 of 723) 99.0% (292 of 295) 30 of 30     17 of 20      96, 99, 108
ECO      99.7% (723 of 725) 99.0% (294 of 297) 30 of 30     17 of 20      96, 99, 108
======== ================== ================== ============ ============= ============

None of the survivors can change a port from a reset start:

* 96, ``write_enable`` of tile bank 7 never reset. The only difference is
  one extra write at the first edge after the core reset asserts, with an
  address and word that were already due. Pass 1 of the next tile rewrites
  every bank word before any pass reads it.
* 99, ``core_flush`` stuck at 0 in the clear of the writer's
  ``control_write`` stage. The writer already blocks its buffer writes and
  ``tile_loaded`` while ``core_flush`` is high, and the stage empties within
  two cycles while ``core_flush`` stays high for a whole handshake round
  trip.
* 108, ``read_issued`` stuck at 1 in tile bank 6's SRAM wrapper. Since
  67c9a9c it is the enable of the capture gate, which then stays open. The
  macro's output changes only on a read, so a capture in every cycle stores
  the same value.

A fourth, 98 (``capture_upper`` in the input-buffer read path never reset),
is set aside by sign-off's rule for a RAM's idle pins and unused reads, and
redrawn. It only counts together with its stage's valid bit, which is reset,
and it loads 0 on the first edge inside the reset. The notes of fcda638
counted it as a survivor (16 of 20 in the results above).

We built all four by hand as well (section Hand-built mutants). Each edit
acts in every instance of its module, where sign-off's mutant sits in one
bank. ``make control-hand-mutants`` at 184fd6d:

=========================== ================= ==============
edit                        sign-off's mutant runs that fail
=========================== ================= ==============
bank_write_enable_unreset   96                none of 11
control_write_flush_low     99                none of 11
bank_read_issued_high       108               none of 11
capture_upper_unreset       98, set aside     none of 11
=========================== ================= ==============

Hand-built mutants
==================

Three sets of mutants are built by hand: the ECO's dark-halo change, which
no mutant of the draw reaches, the enables of the power clock gates, and the
control survivors above. Each set is a script in tests/mutants/ with a
table of edits (file, original text, replacement and the runs that must
fail) and a make target:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - tree
   * - ``make eco-hand-mutants``
     - tests/mutants/eco_dark_halo.py
     - ECO tree, with ``eco/rtl.patch`` and ``eco/tb.patch``
   * - ``make gate-hand-mutants``
     - tests/mutants/gate_enables.py
     - base tree
   * - ``make control-hand-mutants``
     - tests/mutants/control_survivors.py
     - base tree

For every edit the script copies ``rtl``, ``tb``, ``tests``, ``model`` and
``design.json`` into build/mutants/SET/NAME/tree, applies the ECO patches
as ``make eco-tree`` does, points the copy's design.json at its own files
(scripts/tree_design) and replaces the original text, which must occur
exactly once. It then runs ``signoff run --only design,bench`` on a copy of
the sign-off configuration whose ``design`` names the tree, with its own
``--out`` folder, three at a time. An unmutated copy is run first and must
pass every run. The script writes build/mutants/SET/summary.txt and fails
when an edit does not apply, a run gives no report, or a mutant is caught
by other runs than its table names (every run, named runs only, or none).
Only the RTL bench is run on a mutant. Coverage, gate-level simulation and
the checks on the netlist and layout are not.

``make hand-mutants-fault`` shows the scripts failing. An edit whose
original text is not in its file (the dark-halo flag with the sign taken
from bit 14) stops its set before any bench run, and a FIFO entry gate
held closed but expected to survive is reported as ``DIFFERS``. The target
passes only if both fail for those reasons, which they did at 184fd6d.
The first run of tests/mutants/gate_enables.py also failed, because the
script then expected every run to catch the three edits that the notes
gave as counts only (4, 6 and 5 of 11). The runs seen in that run are
named in the script now.

Power clock gates
=================

Release 1.3 adds 50 clock gates behind ``kwdr_clock_gate``: two on the
configuration registers, one on each of the 16 FIFO entries and the 16
output-queue entries, and one on each SRAM wrapper's capture register. The
locked bench judges them as it judges the lane and drain gates, and
sign-off's ``equiv``, ``crossings`` and ``gatesim`` checks and the own
scan-shift test run on the netlist that holds them (figures with the
sign-off runs in the run records).

* ``coverage`` and ``mutants`` on the RTL of 67c9a9c: lines 99.7% (721 of
  723), branches 99.0% (292 of 295), mutants 30 of 30 and 17 of 20 in
  control logic. The three control survivors are 96, 99 and 108 above.
  Sign-off's draw put one mutant on a new gate, a capture gate's test
  enable stuck at 0, which it sets aside by rule (it shows only in scan
  mode).
* Hand-built mutants on the new enables, each run through all eleven bench
  runs by ``make gate-hand-mutants`` (section Hand-built mutants). At
  184fd6d, whose RTL is that of 67c9a9c:

  ============================================ =======================================
  edit                                         runs that fail
  ============================================ =======================================
  FIFO entry gate enable tied to 0             11 of 11
  FIFO entry gate enable tied to 1             11 of 11
  queue entry gate enable tied to 0            11 of 11
  queue entry gate enable tied to 1            4 of 11: ``backpressure``,
                                               ``bus_reset``, both ``stalls``
  weights gate enable tied to 0                6 of 11: ``config``, ``core_reset``,
                                               ``core_reset_in_config``,
                                               ``broken_config``,
                                               ``bus_reset_in_config``,
                                               ``stalls`` seed 2
  curve gate enable tied to 0                  5 of 11: as the weights gate, without
                                               ``broken_config``
  input-buffer capture gate enable tied to 0   11 of 11
  output-buffer capture gate enable tied to 0  11 of 11
  tile-bank capture gate enable tied to 0      11 of 11
  weights gate enable tied to 1                none
  tile-bank capture gate enable tied to 1      none
  ============================================ =======================================

  The two that pass change no output. A configuration register keeps its
  own write enable behind the gate, and a capture register that loads in
  every cycle stores the same word, because the macro's output changes
  only on a read (survivor 108 above is the same case).
* The gates' open rates over the sustained workload come from sign-off's
  activity, in the run records (``make power-breakdown``).

Own clock report
================

``make clock-report`` (scripts/clock_report.tcl) times the tree-stage or
the final database in the functional mode at the slow and fast corners. It
reports each clock's insertion delay (the mean arrival of all its
registers), the registers on port paths against that mean, the SRAM clock
pins' lead over their capture registers, and the skew and slew of each
tree. Every arrival is taken midway between the early and the late
arrival. The report fails when a port register lies more than 0.5 ns from
the mean of its clock (the specification's limit, counted as sign-off's
``clocks`` check counts it) and when a driven net has no parasitics.

Up to R30 the report did not show R29's late chain end, bank 0's
``write_address[5]``, which drives ``scan_out[2]``. We ran the script of
that time on R29's final database and compared its arrivals with those in
sign-off's timing output for R29. We found two causes:

* On a routed database the script called ``extract_parasitics`` and then
  timed, but extraction alone does not annotate the timer. All 84,198
  drivers were left without parasitics, so every arrival was cell delay
  alone. The late register sits behind the trunk that goes round the west
  bank column, and that delay is in the wires.
* Its skew was the spread of the 71 ``clk`` port registers among
  themselves, with no limit. Sign-off measures each port register against
  the mean arrival of all 7,754 ``clk`` registers (2.617 ns on R29, slow),
  not against the port registers' own mean (2.630 ns).

The choice of registers was not the cause. The script and sign-off count
the same 71 ``clk`` and 70 ``s_axis_aclk`` port registers on R29, and the
chain ends on the ``scan_out`` paths are among them in the functional
mode. The constraints, corners and propagated clocks were already as
sign-off has them, since every arrival agrees once the wires are timed.

The script now extracts a routed database as the repair stages do
(flow/extraction.tcl) and reads the SPEF copies back for each corner. Only
the tree's dummy loads, which drive nothing, are then left without
parasitics. The arrivals at R29's 141 port registers equal those in
sign-off's output at both corners, to the 1 fs that it prints. The
figures below come from the script before the fix (a5f023a) and after it,
run on the final databases of R29 and R30, beside sign-off's ``clocks``
check of each run:

======== ======= ================== ========== ================================= ==================
run      corner  before: clk port   clk mean   after: farthest port register     sign-off
                 registers, ns      ns                                           port skew, ns
======== ======= ================== ========== ================================= ==================
R29      slow    1.194 to 1.474     2.617      ``write_address[5]`` +1.033, FAIL 1.033, the same
R29      fast    0.520 to 0.642     1.186      ``write_address[5]`` +0.639, FAIL 0.639, the same
R30      slow    1.210 to 1.474     2.560      ``head_word[38]`` +0.301, pass    0.301, the same
R30      fast    0.526 to 0.642     1.165      ``filtered[4]`` +0.194, pass      0.194, the same
R30      typical not timed          --         --                                0.187
======== ======= ================== ========== ================================= ==================

Neither run's report failed before the fix. On the tree-stage databases
both runs pass: R30's farthest ``clk`` port register lies 0.324 ns before
the mean at the slow corner, R29's the same.

``make clock-report-late-fault`` is the failing demonstration. It takes
the tree-stage database, puts four ``sg13g2_dlygate4sd3_1`` in front of
the clock pin of the first ``clk`` port register on the root tree (by
name), and passes only if the report then fails on that register at the
slow corner. On R30's database it chose ``u_drain.u_skid.entry[13][21]``,
and the report failed with +2.417 ns (slow) and +1.025 ns (fast).
With ``CLOCK_DB`` set to R30's final database the same target also shows
the parasitics check failing, on the six nets that the inserted cells left
unrouted (``FAIL  6 driven nets have no parasitics``), beside the late
register at +2.291 ns. ``make clock-report-fault`` (one tile bank's clock
pin open) still fails as before. These targets and ``make clock-report``
on both databases of R30 ran at f0d9870 in a clone of this tree whose
``build/`` held links to R30's databases. A routed database takes about
90 s with two threads, a tree-stage database about 30 s.

Die edges and the abstract
==========================

``make outline-check`` (scripts/check_outline.py, own check, run by ``make
own-checks`` on the base revision's hand-off GDS and by ``make eco-signoff``
on the ECO revision's) fails on any shape or label in the notch or outside
the die's rectangle, layer by layer. On R30's GDS it lists 18 layers past
the die, the rails, wells, implants, straps and vias of the edge rows (R31's
record). On R31's and E7's GDS it finds none, and on R33's and E8's (the
fresh-clone ``make signoff`` at fef2d74). ``make outline-check-fault``
draws a Metal2 square in the notch and a Metal1 square across the west edge,
each in a copy of the GDS, and passes only if the check names each one.

The abstract's obstructions come from each layer's own extent in the GDS
(scripts/layer_extents.py). scripts/abstract_outline.py stops if an extent
leaves the die; ``make abstract-extent-fault`` moves Metal1's extent 0.22 um
past the south edge and passes only if it stops there.

Floorplan check
===============

``make check`` (in CI and in ``make own-checks``) runs two scripts.
scripts/check_utilization.tcl measures the starting utilization on the
floorplan database: the standard cells less tie cells over the free area
that the database's core, notch, macro boxes and 20 um halos leave
(specification, section Floorplan, Outline), within 46% +- 1 point. It reads
none of the outline script's figures. scripts/check_floorplan.tcl holds the
placed design to the floorplan targets: outline, core inset, notch
blockages, placed utilization over the free area measured on the placed
database, macro places and orientations, grid vias on every SRAM supply pin,
pin sides and the output region's density.

``make check-fault`` shows the checks failing on a pin moved to the north
edge, on two floorplan databases that are off (die and core widened 300 um
to the east with the notch moved along: 36.4%; unplaced buffers worth 4% of
A added: 47.8%), and on an output buffer without grid vias; each case must
fail on that line alone. The utilization check also fails on release 1.4's
floorplan database, rebuilt from v1.4's flow at the outline 2,969.28 x
1,980.72 um: 42.3% (R35's record). The demonstrations ran on R35's and on
R36's databases in the main checkout (on R36's: 0.364 and 0.476) and run in
CI.

Hand-off SDCs
=============

The hand-off copies of both SDCs propagate both clocks without a condition
(scripts/handoff_sdc.py). ``make handoff-sdc-check``, one of the own checks
of each revision, reads each copy alone in OpenSTA with the hand-off netlist
and the slow Liberty, with nothing of the flow loaded, and fails unless
``clk`` and ``s_axis_aclk`` are defined and propagated. ``make
handoff-sdc-fault`` reads the flow's own SDCs, which the hand-off rule copied
unchanged up to release 1.4, and passes only if both clocks are reported
ideal in each and nothing else fails.

What ran so far: the check script on the synthesized netlist (R36's
synthesis; no hand-off netlist of the derived outline exists yet) with
release 1.4's delivered SDCs (tag v1.4's flow SDCs, which the hand-off rule
copied unchanged): ``FAIL`` on ``clk`` and on ``s_axis_aclk`` in each mode
(``is_propagated 0``), exit 1; with the copies that scripts/handoff_sdc.py
writes from the current flow SDCs: pass on both clocks in each mode. On
R36's hand-off views (R36's record), ``make handoff-sdc-check`` passed for
both copies and ``make handoff-sdc-fault`` reported both clocks ideal in
each of the flow's SDCs and nothing else. On R37's and E10's hand-off views
the own checks of ``make signoff-base`` and ``make eco-signoff`` passed
``make handoff-sdc-check`` for both copies of each revision, and ``make
handoff-sdc-fault`` with R37's hand-off netlist again reported both clocks
ideal in each of the flow's SDCs and nothing else.

Hold and electrical limits after the antenna stage
==================================================

The antenna stage's diodes and reroutes are the last change to the routes
before fill, so the electrical stage repairs what they cost, on its own
extraction: slew and capacitance misses and pins within 5% of a limit, and
since R31 hold misses and endpoints within 0.02 ns of one, with a delay
cell in front of the pin as the repair stage does. R31's first final
database missed hold by 0.035 ns at the fast corner on bank 1's
``B_ADDR[3]`` (sign-off's ``slack`` check), an endpoint that the repair
stage had met; with the hold step the stage put two delay cells in and
sign-off's ``slack`` passes (R31's record). The ECO flow runs the same
stage after its own antenna rounds, with the ECO's cell names and every
base cell locked, so that ``frozen`` and ``eco_cells`` count what it adds.
On E7 it found nothing to repair. Its repair path was tried once on a copy
of E6's database with one SRAM address driver swapped for a delay cell: it
added one buffer and one diode and moved no cell. A resize in place under
the lock was not tried.

Since release 1.3 the stage runs twice (the second pass without the first
pass's route guides), and on a locked database it repairs by buffers only,
one beside the driver of each net, because a resize moved a base cell into
a locked neighbour on E8a (``DPL-0033``, E8's record). The buffers-only
path was tried on E8a's routed database in a scratch folder (four buffers,
no miss after); on E8 it found nothing to repair.

Since R36 the stage also repairs two things that the repair and antenna
stages can leave, both on an unlocked database only. A gate on a failing
setup path whose output edge is slower than 1 ns, after sizing has found no
larger drive that helps, gets a ``sg13g2_buf_4`` beside it that takes all
loads of its net (R36: the FIFO read multiplexer's ``sg13g2_a22oi_1``, which
has no larger drive, drove ``head_word[4]`` 560 um away with 2.05 ns of slew,
-0.130 ns after three repair passes). An SRAM input pin that
``check_antennas`` still reports after the antenna stage gets a buffer beside
it (R36: bank 6's ``A_ADDR[6]``, whose Metal3 ratio stayed at 335 against
200 through six rounds of diodes that joined its net above Metal3). The
timer has no parasitics for the new nets until the next pass extracts them,
so passes follow until one leaves no slew, capacitance, hold or setup miss.
The stage's diode rounds allow congestion in their incremental global
routes: R36's first try stopped there with ``DRT-0352``.

Since R37 a slew or capacitance miss that no larger drive of its driver
clears, on a net that is not a clock's, gets a ``sg13g2_buf_8`` beside the
driver that takes all loads of its net, on an unlocked database as on a
locked one, in the repair and electrical stages alike
(``size_for_electrical`` in flow/setup_sizing.tcl). R36's sign-off found
such a miss that the stage had left: a ``sg13g2_nand2_1`` drove the hold
delay cell that the stage itself had put in front of bank 6's
``write_word[7]``, 482 fF with 4.6 ns of slew at the slow corner, and the
stage's second pass found no larger NAND that cleared it.

Antennas at the SRAM pins
=========================

Sign-off's ``antenna`` check is ``check_antennas`` on the routed wires,
and its ``drc`` check runs the kit's antenna deck on the GDS. The first
reads an SRAM pin's gate area from the macro's LEF but not the macro's own
wire from the pin to its gates, which takes up to 41% of the limit. The
second counts a diode or a driver that joins a gate's net on any layer. An
SRAM input that ``check_antennas`` puts within the macro's share under
the limit, and whose lower wire only a higher metal joins to a diode,
passes both and breaks the kit's rule in the layout. The GDS of R37 and
E10 (commit 5163eff) had two such nets by the stricter deck below: bank
0's ``B_ADDR[8]`` (a cumulative ratio of 274 on Metal2) and bank 4's
``A_ADDR[1]`` (246 on Metal3), against the limit of 200. Those builds
are gone, and the deck was not run on them here.

``make strict-antennas`` runs a stricter copy of the kit's antenna deck on
the final GDS (``STRICT_GDS``, ``STRICT_DB`` and ``STRICT_OUT`` name
another revision's). ``scripts/strict_antenna_deck`` writes the copy from
the kit's deck at run time: in it a diffusion of over 0.16 um2, a diode or
a driver, counts for a gate only from the layer that joins it, and the
rule without a diode (200) applies to every gate.
``scripts/strict_antennas.py`` lists each gate once, at its lowest layer
over the limit, and fails on a gate above a ratio of 220 or on any marker
of another antenna rule; a gate from 200 to 220 is listed as standing. A
missing report, a deck that did not reach its last rule or an item that
it cannot parse fails the check. ``scripts/strict_antennas_where.tcl``
names the cell that holds each listed gate (for an SRAM, the macro and
its input pin nearest to the gate). ``make strict-antennas-fault`` writes
two layouts of one NMOS gate under a 150 um2 Metal2 plate
(``scripts/antenna_probe_gds.py``), one without and one with a contacted
diffusion beside the gate, and expects the check to fail the first (a
ratio of 306 on Metal2) and pass the second; it ran so on this machine.
``make own-faults`` includes it. Sign-off does not run this check:
``signoff/pending`` lists it with a reason that starts with 'tool:'.

The flow gives each SRAM input an ``sg13g2_antennanp`` in a slot of its
own in the first rows outside the halo, in line with the pin, and each
gate that an SRAM output drives one beside it (``flow/macro_diodes.tcl``).
The placement stage adds them with the capture registers, before
legalization, and marks the slot diodes ``FIRM`` so that the other cells
are legalized around them. An input whose net has no other load and whose
driver lies within 80 um, the tie cell of a constant input, gets none: its
whole wire, with a third more for detours, stays under a ratio of about
105 besides the macro's own 41%.
The clock pins' slot diodes join their nets in the route stage, once the
tree is built. A slot diode keeps its pin's name, and the route, repair
and electrical stages connect it to the pin's present net where an edit
has put a buffer or delay cell in front of the pin. A pin or gate that has
no diode within 25 um beyond the halo after the route stage's repairs gets
one by legalization.

A diode in line with its pin does not settle every net: the router may
join it to the pin above the pin's lower wire. The electrical stage
therefore also reads, net by net, ``check_antennas -verbose`` for every
SRAM input that is not a clock pin, and gives a pin a ``sg13g2_buf_4``
beside it when its cumulative ratio on a metal layer that no diode or
driver joins exceeds 118, the part of the limit of 200 that the macro's own
wire leaves; the pin's net is then the short wire from that buffer. Pins
that ``check_antennas`` reports over the limit got such a buffer before.

The trials behind these steps are in R38's record: diodes placed by
legalization alone left two SRAM nets over the limit on the routed GDS,
and slot diodes one, whose diode the router had joined on Metal4 above a
330 um Metal3 wire.

On R38's final GDS (fff026a, views at 3693d3c) ``make strict-antennas``
passed in 22 minutes with four threads: two gates over 200, both at 200.4
on Metal4, standing, in one scan flop of lane 6
(``base_delay[23]``), and no gate inside an SRAM. On E11's final GDS it
passed with the same two gates.

Weaknesses that stay:

* The margin of 118 rests on the macro's own wire taking up to 41% of the
  limit. That share was not measured here from the SRAM layouts.
* Clock pins get a diode but never a buffer, so a clock pin that the
  router joins to its diode above a long lower wire is seen only by
  ``make strict-antennas``.
* The check names an SRAM gate by the macro's input pin nearest to it,
  which need not be the pin whose net the gate is on.
* Sign-off does not run the check, and ``make signoff`` does not either:
  it takes over 20 minutes, and runs as ``make strict-antennas``.

Not covered
===========

* Scan does not observe any clock gate's enable. ``test_mode`` opens every
  gate in capture as well as in shift, so a stuck-at fault on an enable
  decode (the 50 new gates' and the 10 older ones') escapes scan test
  (design review PR-2). The block has no ATPG run of its own.
* The race of SR-1 needs unequal synchronizer delays, which an RTL
  simulation does not have. The bench runs the sequence; the fix rests on
  the FIFO pointers being cleared only inside the flush handshake and on
  an RTL assertion that the core never pops while the bus side flushes.
* The release bounds are checked at their silicon values except after a
  bus reset alone (16 against 20). RTL simulation cannot show a late
  synchronizer, so the upper bounds and the load window's far end rest on
  the derivation in the specification, section Resets.
* The reset values of knot 1 and noise threshold 0 cannot be seen through
  the stream under the reset weights, so the bench does not observe them.
* The own clock report times the functional mode at the slow and fast
  corners only. The typical corner and the shift mode (limit 0.6 ns) are
  left to sign-off's ``clocks`` check. On the tree-stage database the
  report runs on placement estimates, which do not see a detour such as
  R29's. R29's tree-stage database passes it (no ``clk`` port register more
  than 0.324 ns from the mean), and only the final database shows the late
  chain end.

ECO revision
============

The ECO revision's bench is this bench with ``eco/tb.patch``, run on the
patched tree that ``make eco-tree`` builds. It reads its expected packets
from tests/cases/eco/, where ``tests/gen_cases.py`` writes every expectation
above again with the model's ``dark_halo`` option, and it adds tile h0,
packet H and the run ``test=dark_halo``:

* Tile h0 has textured bands across segments 23 and 24, in segment 24 and in
  segment 31 with dark pits of 3 to 45 log units, and flat blocks in which the
  base ends exactly one unit above, on or below ``L << 3`` (D = -1, 0, +1).
* Packet H sets odd gains (``gain_low`` 333, ``gain_high`` 1021 with bit 9
  set), raises N[12] to 200 so that pits in segments 24 and 25 take either
  gain, and sets W_0[0] to 600, which lets the offsets in the flat blocks
  settle at exactly one unit.
* The run sends tile h0 under the reset values, packet H, tile h0, a short
  tile h0 (unity gains), tile h0 again, the reset values and tile h0.

The generator stops if tile h0 under packet H misses a case on either drain
path. The pixel counts are:

=============================================== ====== ======
case (s is the segment of the base)             path 0 path 1
=============================================== ====== ======
D < 0, s = 23 (gain kept)                       132    126
D < 0, s = 24                                   256    313
D < 0, s = 31                                   122    117
D = 0, s >= 24                                  246    248
D = -1, s >= 24, gain changed                   79     73
truncation visible with ``gain_low``            36     43
truncation visible with ``gain_high``           26     27
=============================================== ====== ======

Truncation counts as visible where rounding the half gain up would change
the pixel's output gain.

The figures below come from the commands of ``make eco-bench`` (sign-off's
lock, design and bench) and ``make eco-mutants`` at 184fd6d. We ran the
first with ``-j 3 --out build/signoff/kwdr_eco.bench``, so that it did not
empty build/signoff/kwdr_eco, which the full sign-off writes, and the
second with ``-j 3`` in place of ``-j 4``. The runs printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 16 s
   figures: bench_cycles_per_tile=2048

   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 188 s

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench, 12 runs
     - pass
   * - ``bench_cycles_per_tile``
     - 2,048, as in the base revision
   * - line coverage
     - 99.7% (723 of 725)
   * - branch coverage
     - 99.0% (294 of 297)
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 17 of 20 caught, the base revision's survivors 96, 99 and 108
   * - ECO bench with the dark-halo flag stuck at 0, which gives the base
       revision's gains (``make eco-hand-mutants``)
     - all 12 runs fail

Gate-level simulation, equivalence, the frozen check and the layout and
timing checks of the ECO revision run on the physical ECO's database. On
E5, E6 and E7 (the ECO on R29, R30 and R31) every sign-off check passed but
``rtl``, which stayed open under a pending row marked ``tool:``: the check
reported registers outside the ECO's cones as differing, first
``u_input.control_word[0]``, whose cone is the same as in the base
revision, where it passes (records E7a to E7c). On E8, the ECO on R33 of
release 1.3, the same check of signoff 1.6d passes, 6 of 6, and reports
that nothing fails under the row, so the row was taken out of the pending
list. E7 under the same version of the tool still failed with the same
counts; we did not find what in release 1.3's netlist makes the difference.
The two checks that stood in for it stay in the ECO's sign-off:

- ``equiv`` (sign-off) proves the ECO netlist equal to the resynthesized
  patched RTL, register by register;
- ``make eco-cones`` (scripts/eco_cones.py, own check, run by ``make
  eco-signoff``) hashes the fan-in cone of every register's data, reset and
  clock pin, every macro input and every output (``scan_out`` aside) in the
  ECO netlist and in the base revision's final netlist, down to registers,
  macros and ports, and fails on any difference outside the ECO's 22
  changed and new registers (``build/eco/registers.txt``). It sees through
  buffers and delay cells (a cell whose Liberty function is its one input,
  with no three-state pin), since the ECO's hold step and electrical stage
  put delay cells in front of base registers and SRAM pins when the ECO's
  own extraction reads a hold miss; it lists the cones that differ by such
  cells alone apart, without failing. On E11 against R38 (at 81dbc21):
  26,796 register and clock-gate pins, 4,256 macro pins and 35 outputs, none
  differs, 59 differ by delay cells alone (45 from the hold step, three
  from the electrical stage; at d31240c, before the check saw through them,
  these 59 failed it). ``make eco-cones-fault`` runs it on two copies of
  the ECO netlist and passes only if both fail: one NAND2 in front of a
  register made a NOR2 (two cones differ, ``u_filter.u_sequencer``'s
  ``filter_idle`` and ``lane_enable``), and the first delay cell in front
  of a register made an inverter (``eco_electrical_0``, one cone differs,
  ``u_drain.u_lookup.noise_threshold[13]``). The check compares
  structure, not function: it says that the unchanged logic is the base
  revision's, which the rtl check proves against the base RTL, and says
  nothing of the changed registers, which rest on ``equiv``, the bench
  on the gate-level netlist (``gatesim``) and the ECO bench above. Scan
  data and enable pins are left out, since the ECO joins its flops to the
  chains; the scan shift test of the ECO netlist covers them. A buffer
  that the ECO resized in a base cone would not be reported; the ECO stage
  resizes none (``build/eco/eco.rpt``: 0 resized).

No mutant of the draw falls on the changed lines, so we built thirteen by
hand. ``make eco-hand-mutants`` applies each to its own copy of the ECO
tree and runs the whole ECO bench on it (section Hand-built mutants). At
184fd6d each of the thirteen failed exactly the runs that the table below
gives, and the unmutated copy passed all 12 runs. Lines from its summary
(build/mutants/eco/summary.txt):

.. code-block:: text

   mutant              file                    expected      observed                verdict
   unmutated           -                       no run fails  no run fails (0 of 12)  as expected
   flag_stuck_at_0     rtl/kwdr_drain_path.sv  every run     every run (12 of 12)    as expected
   ...
   rounded_up          rtl/kwdr_drain_path.sv  1 named run   1 of 12 runs            as expected
   arithmetic_shift    rtl/kwdr_drain_path.sv  1 named run   1 of 12 runs            as expected
   bit_1_dropped       rtl/kwdr_drain_path.sv  1 named run   1 of 12 runs            as expected
   zero_detail_halved  rtl/kwdr_drain_path.sv  survives      survives (0 of 12)      as expected

   14 of 14 as expected

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - mutant
     - caught by
   * - flag stuck at 0, flag without the sign, sign inverted, flag of
       the previous pixel's sign, s >= 16, s >= 28, bit 12 in place of bit 13,
       only ``gain_low`` halved, only ``gain_high`` halved
     - every run
   * - half gain rounded up, bit 9 kept (arithmetic shift), bit 1 dropped in
       place of bit 0
     - ``test=dark_halo`` only, because every other gain ends in two zero
       bits, and the one above 511 (packet B) meets no changed pixel
   * - D <= 0 in place of D < 0
     - none; equivalent, because S is 0 when D is 0
