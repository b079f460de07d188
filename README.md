# Kampenwand-WDR

Kampenwand-WDR is the wide-dynamic-range local tone-mapping engine of a
130 nm camera ISP. It takes 64x64 tiles of 16-bit linear luma on a 64-bit
AXI4-Stream, smooths their log2 luma with an edge-aware recursive filter in
four passes (eight filter lanes, 8x8 crossbars, eight tile banks), compresses
the base by a 33-knot curve, puts the detail back and sends one 16-bit gain
per interior pixel on a 32-bit AXI4-Stream. It is one flat block (`kwdr`) on
IHP SG13G2 at 118 MHz, with 16 SRAM macros in an L-shaped outline. It ships in
two revisions: the base revision, and an ECO revision that adds dark-halo
suppression on the routed base.

![The block, R38's final database: macros by role, cells by unit](runs/layout.png)

## Targets and results

Sign-off state: a revision is signed off when one `make signoff` run
gives SIGNOFF PASS on it and every own script of that run passes, with no
miss and no fault of the command left in `signoff/pending`. Neither
revision is signed off: `signoff/pending` lists one fault of the command,
the antenna fault at an SRAM input that sign-off does not see (below,
under Open). Apart from that row, both revisions meet every bar:
`signoff run` gives SIGNOFF PASS on each, and every own script that `make
signoff` runs passes.

Both revisions are built in the outline that the floorplan's own free area
gives at 46% starting utilization: 2,908.80 x 1,942.92 um with a 1,163.52 x
873.18 um notch, 5,651,566 um2 of die (specification, sections Outline and
Outline from the first synthesis). The base revision is R38 and the ECO
revision E11, the ECO on R38's final database, with the flow of fff026a
(runs/, R38's and E11's records). The views of both are committed
(3693d3c, d31240c). `make signoff` at 81dbc21, in a fresh clone whose
build folder started empty, built both revisions from the committed files
(3 h 29 min) and ended in:

    SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record

with the base revision's own checks (0 failed) and the ECO revision's
scan test, `make eco-cones`, outline check and hand-off SDC check passing.
The clone lay outside the project's folder, so `lock` had no locked copy
to compare there; `signoff run --only lock` on each configuration in the
checkout at df7fd13 passed (3 of 3 each). The clone's final netlists and
DEFs equal those of the build that made R38 and E11, and `--record` left
`runs/signoff.csv` unchanged. The commits after 81dbc21 change only the
ECO check's failing demonstration and documents.

`make strict-antennas`, the own check that stands in where sign-off does
not see an antenna fault, passed on both revisions' GDS (on the build
that made R38 and E11, their records): two gates at a ratio of 200.4 on
Metal4, in one scan flop of lane 6, stand within 220, and no gate inside
an SRAM is over 200. CI (`.ci/run` in a clone, with an empty `HOME`)
passed at df7fd13 (12 steps passed, 0 failed, 15 min 9 s).

Closed in this commit, against cd7b664: `make eco-cones` failed on E11,
with 59 base cones differing in the ECO netlist, so `make eco-signoff` and
`make signoff` failed. Each of the 59 differs from the base only by delay
cells that the ECO put in front of base registers and SRAM pins for hold
(E11's record). The check (`scripts/eco_cones.py`) now sees through a
buffer or delay cell, a cell whose Liberty function is its one input,
lists such cones apart, and still fails on any other difference; `make
eco-cones-fault` shows it failing on a swapped gate and on a delay cell
made an inverter. `make signoff` now passes as a whole from an empty
build folder (above).

| target | specification | base revision (R38) | ECO revision (E11) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| unchanged cones of the ECO netlist (own check, `make eco-cones`) | none differs | -- | **pass**: 26,796 register pins, 4,256 macro pins, 35 outputs; 59 differ by delay cells alone |
| antenna ratio in the GDS by the stricter deck (own check, `make strict-antennas`) | at most 200 (220 may stand) | **pass**: 2 gates at 200.4, in a scan flop, none in an SRAM (R37: 274 and 246 at two SRAM inputs) | **pass**: the same two gates, none in an SRAM |
| die area (locked goal) | at most 5,900,000 um2 | **5,651,566 um2** | the same |
| starting utilization of the free area (own check on the floorplan database) | 46% +- 1 point | **45.8%** | the same outline |
| power at the sustained workload (goal, both revisions) | at most 131 mW | **128.11 mW** (R37: 127.68) | **128.14 mW** |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; control mutants 17 of 20 (survivors 96, 99 and 108, verification notes) | pass; the same survivors |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass | pass |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.193 ns, hold +0.002 ns | met, 39 of 39: setup +0.184 ns, hold +0.020 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.360 ns (slow), 0.251 typical, 0.207 fast | met: 0.360 ns (slow), 0.251 typical, 0.212 fast |
| clock pin slew (`clocks`) | at most 150 ps | 82.8 ps | 82.8 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`), antennas (`antenna`) | pass | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.73% on VSS (8.8 mV), 0.10% on VDD | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (2,260 s in the clean `make signoff`); LVS 12 of 12 | DRC 3 of 3 (2,300 s); LVS 12 of 12 |
| shapes in the notch or outside the die (own check) | none on any layer | pass, none on any of 35 layers | pass |
| ECO cells added plus moved (goal) | at most 200 | -- | 108 (108 added, 0 moved); `frozen` passes, 7 of 7 |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |
| hand-off SDCs read alone, both clocks propagated (own check) | propagated | pass | pass |

R37 and E10 (5163eff) and the releases before them (1.1 to 1.4, R30 to
R34) keep their figures in their records in `runs/`.

## State

The RTL is frozen at fcda638 with two changes since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze) and the clock gates for power of release 1.3 (67c9a9c,
specification, section Power). No later commit changes the RTL. The
documents are those of the commit that carries this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`, the integration notes (outline, pins,
  abstract, power, IR drop, clock insertion, pin antenna areas) and pin
  table from R38's and E11's databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions; the testbench and its cases are
  the locked copies.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with pinned thread
  counts.
- The outline at 46% of the free area measured on the floorplan (45.8%, own
  check, no waiver), die area within the locked goal of 5,900,000 um2 in
  both configurations.
- Power at most 131 mW on the sustained workload for both revisions.
- Both revisions give SIGNOFF PASS, `clocks` included, with every scan
  chain on `clk` ending next to the scan pins and starting on an ungated
  flop, and pass every own script of `make signoff`, `make eco-cones`
  included (not signed off while `signoff/pending` lists the fault of the
  command below).
- No shape of the block lies outside its die rectangle or in the notch
  (`make outline-check`, own check, on both revisions' GDS).
- The ECO revision by make on R38's database (the clock tree, SRAMs and
  every base cell in place), with `frozen`, `rtl` and the 200-cell goal
  passing.
- No SRAM input breaks the kit's antenna rule in either revision's GDS by
  the stricter deck (`make strict-antennas`).
- The LEF and Liberty views of both revisions are committed and rebuilt
  equal; the abstract carries the L and each pin's antenna areas. The
  hand-off SDCs propagate both clocks.

Open, waived or not met:

- The starting utilization counts no tie cells: the floorplan's tie repair
  adds 10,508 (76,263 um2), with which it would read 49.4%. The
  specification says so.
- Sign-off's `antenna` and `drc` checks do not see an antenna fault at an
  SRAM input (`check_antennas` leaves out the macro's own wire, and the
  kit's deck counts a diode that joins on any layer). The item stays open
  in `signoff/pending` with a 'tool:' reason, and `make strict-antennas`
  stands in. With this fault of the command listed, neither revision is
  signed off. The check is not part of `make signoff` or CI, since it
  takes over 20 minutes. Its margin of 118 for the SRAM inputs rests on the macro's
  own wire taking up to 41% of the limit, which was not measured here, and
  a clock pin gets a diode but never a buffer (verification notes,
  section Antennas at the SRAM pins).
- The worst hold slack is +0.002 ns (fast corner, `u_drain.u_skid.out_data[12]`
  from `entry[441]`), an endpoint that the electrical stage left without a
  delay cell because its setup slack (0.666 ns) is under the stage's 1 ns
  reserve. The ECO inherits it: on E11's own extraction it read -0.002 ns,
  and the ECO's hold step put 45 delay cells in front of base registers and
  SRAM pins (every endpoint within its 0.03 ns margin), its electrical stage
  three more.
- R37's final database had 1,343 hold delay cells by the power breakdown's
  count, against 968 on R34 (release 1.4); the rise came with the derived
  outline and was not analysed, and R38's were not counted.
- The antenna diodes at the SRAM pins take 1,641 cells (894 slot diodes and
  747 more at SRAM inputs and gates; the antenna rounds add 499). Cell
  area rose from 1,228,010 to 1,237,132 um2 and power from 127.68 to
  128.11 mW against R37; the share of the diodes in each was not
  separated.
- The hand-off views' make rule follows file dates, not content, unlike
  the flow's stages: in a new checkout `make eco-signoff` writes the views
  again (sign-off's `rebuilt` found them equal to the committed ones).
- `make eco-cones` would not report a buffer or delay cell that an ECO
  resized in a base cone; the ECO stage resizes none (`build/eco/eco.rpt`).
- The grid script leaves a row rail that runs along an SRAM halo edge
  without via stacks over the macro's width (R31's worst point). The
  weakness is not fixed.
- The worst `VSS` drop lies at the west edge of the core (0.73%, 8.8 mV at
  a repair buffer at 5.7, 1,167.8 um; R37 0.64%, R34 0.55%); not analysed.
- Design review PR-2 (scan does not observe the gates' enables; `test_mode`
  opens every gate) and PR-3 (a mutated enable changes no output) stay open
  as known limitations. Scan-shift power, with every gate open, was not
  measured.
- Three control mutants, 96, 99 and 108, survive in both revisions
  (`signoff run signoff/kwdr.toml --only coverage,mutants -j 3 --out
  build/signoff/kwdr.mutants` at 184fd6d, and the same on
  `signoff/kwdr_eco.toml`; the sign-off runs above passed `mutants` with
  them). Each is listed with its reason in the verification notes, section
  Surviving mutants, and `make control-hand-mutants` builds them by hand.
  The locked testbench was not changed.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan and starting-utilization checks and their failing demonstrations (a pin on the north edge, a floorplan database with the core widened and one with buffers added, an output buffer without grid vias), `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make stitch cts route post-route antennas electrical finish gds handoff` | the back end after placement: scan chains, clock trees, routing, repair on the extracted routes, antenna repair, the electrical stage on the routed database (slew, capacitance and hold), fill and final database, GDS, hand-off views in `build/handoff` |
| `make eco-tree eco-synth eco eco-gds handoff-eco` | the ECO revision: patched tree, its synthesis, the ECO on the base revision's final database with the base's electrical stage on its routes (`make eco-electrical`), GDS, hand-off views in `build/handoff_eco` |
| `make signoff` | everything from the committed files to both revisions' GDS and views, then side by side: the base revision's own checks and `signoff run --record` on `signoff/kwdr.toml` (`make signoff-base`), and the ECO revision's scan test, `make eco-cones`, outline check and `signoff run --record` on `signoff/kwdr_eco.toml` (`make eco-signoff`) |
| `make eco-cones`, `make eco-cones-fault` | the ECO netlist's unchanged cones against the base revision's final netlist, seen through buffers and delay cells, and its failing demonstrations (a swapped gate, a delay cell made an inverter) |
| `make own-checks`, `make own-faults` | floorplan and utilization checks, hand-off SDCs read alone (both clocks propagated), four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, port registers within 0.5 ns of their clock's mean, skew and slew of each tree, SRAM lead), outline check of the GDS (notch and die edges), and their failing demonstrations, with the abstract's pin antenna areas and layer extents and the strict antenna check's two probe layouts |
| `make strict-antennas` | the strict antenna check of the final GDS (22 to 26 minutes at four threads): a stricter copy of the kit's antenna deck, written at run time, in which a diode or driver counts for a gate only from the layer that joins it; lists each gate over the limit with its cell, and fails on a ratio above 220; `STRICT_GDS=build/eco/final.gds STRICT_DB=build/eco/final.odb STRICT_OUT=build/strict_antennas/eco` runs it on the ECO revision |
| `make hand-mutants`, `make hand-mutants-fault` | the hand-built mutants of the ECO change, the clock-gate enables and the control survivors, each run through the bench, and the scripts' failing demonstration |
| `make image-final`, `make image-eco` | the pictures in `runs/`: the block, its routing, and the drain region before and after the ECO |
| `make pin-table RUN=...` | the pin table of the integration notes from the final database |
| `make lint` | Verilator lint of the RTL |

`build/` holds every result and can be deleted; make rebuilds it from the
committed files. `.ci/run` installs what CI needs and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `eco/` | the ECO revision's RTL and testbench patches |
| `model/`, `tests/` | reference model, case generator, generated cases, own checks' benches and their faults |
| `flow/` | constraints by mode and the Tcl flow by stage, ECO stages included |
| `scripts/` | own checks, pictures, stamps, generators |
| `signoff/` | sign-off configurations of both revisions and the specification's locked limits |
| `views/` | LEF abstract and Liberty models of the base revision, and of the ECO revision in `views/eco/`, built by `make handoff` and `make handoff-eco` |
| `doc/` | specification, interface, design review, integration, verification |
| `runs/` | run table and records, pictures, `signoff.csv` |
