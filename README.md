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

![The block, R33's final database (release 1.3 in progress): macros by role, cells by unit](runs/layout.png)

## Targets and results

Release 1.3, in progress on this commit, takes the block's power at the
sustained workload from 154.8 mW (R31) to at most 131 mW, the chip's budget,
with the same function, throughput, outline, pins and limits. Both sign-off
configurations hold it as a goal on `power_mw`. So far:

- The specification's new Power section and the clock gates behind it
  went through the requirements' design review in two rounds before the
  RTL changed (findings PR-1 to PR-7 in `doc/design_review.rst`): 50 new gates on the configuration registers,
  the FIFO and output-queue entries and the SRAM capture registers, with
  `sg13g2_buf_4` leaf buffers and `sg13g2_inv_4` dummy loads in the tree.
  The RTL change is 67c9a9c. Bench, coverage (lines 99.7%, branches 99.0%)
  and mutants (30 of 30, 17 of 20) pass on it, for the ECO revision too.
- `make power-breakdown` (scripts/clock_tree_map.tcl,
  scripts/power_breakdown.py) splits sign-off's per-instance power by
  group, unit, clock tree and gate, with SRAM enable duties and gate open
  rates.
- R32 (sign-off in the main checkout, views at ccb1c08): **128.81 mW**, DRC,
  LVS, IR, timing and 26 more checks pass, but `SIGNOFF FAIL` on `clocks`
  (a scan chain started on an SRAM capture register, port skew 0.665 ns)
  and `electrical` (two SRAM address pins over their slew limit after the
  electrical stage's own reroute).
- R33 (views at b5bee75) fixes both in the flow: `signoff run --only
  slack,clocks,electrical,power` passes (128.82 mW, setup +0.027 ns, hold
  +0.021 ns, port skew 0.456 ns). Its full `make signoff` with the ECO on
  it (E8) was started and had not ended when this README was written; the
  ECO side had already failed `rebuilt` (E7's views still committed) and
  `frozen` (its exception list names the cells removed from R31's
  netlist, not R33's).
- The own floorplan check fails its starting utilization on R32 and R33
  (44.8% against 46% +- 1%): the gates took the entries' write
  multiplexers out of the netlist and the outline stays frozen. It is listed
  as a miss and not changed.

Release 1.3 is not tagged: it needs the full sign-off of R33 and E8, the
fresh-clone `make signoff`, `--release` on both and the integration notes
from that run ([R32's record](runs/r32_power_gates.rst)). Everything below
is release 1.2's.

Release 1.2 (tag `v1.2`) of both revisions is built by make from the
committed files. **The base revision is signed off**: its sign-off ends in
SIGNOFF PASS. **The ECO revision is not signed off**: its sign-off ends in
SIGNOFF OPEN, with sign-off's `rtl` check open under a pending row marked
`tool:` (below), which `make eco-cones` and `equiv` stand in for. Release
1.2 supersedes 1.1 (tag `v1.1`, R30 and E6) with a core inset from the
die's edges, so that no shape of the block reaches past its rectangle
(R31), an electrical stage that also repairs hold misses left by the
antenna stage, the same stage in the ECO flow (E7), and an own clock report
that holds port registers to sign-off's 0.5 ns.

One `make signoff` in a fresh clone at 36ceafa (build folder empty, 08:37
to 11:09, beside the main checkout's sign-off and release runs) built both
revisions from the committed files to GDS and views, ran the own checks of
both and `signoff run --record` on both configurations side by side, and
ended in:

    SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl; not applicable: lock, levels, faults, record

It rebuilt the committed views equal (`rebuilt` 3 of 3 on each), its own
checks all passed, and its `runs/signoff.csv` equals the main checkout's.
`lock` is not applicable there only because a clone elsewhere has no locked
copies beside it to compare; in the main checkout it passes.

The figures below come from the sign-off runs in the main checkout on R31
and E7 (views at 3458df5 and 36ceafa, pending row of e76443c; R31's and
E7's records in [runs/](runs/runs.rst)), which ran as `make signoff` runs
them, side by side after the build. Result lines:

    SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN kwdr_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

`runs/signoff.csv` holds both runs' figures. CI last ran at 9b15310 (release 1.1, passed); it was not run on this release.

| target | specification | base revision (R31) | ECO revision (E7) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | not signed off: SIGNOFF OPEN, 30 checks pass, `rtl` open (`tool:` row) |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; lines 99.7%, branches 99.0%, mutants 100% and control 80% (four known survivors, verification notes) | the same |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass | **open**: the check reports 525 of 9,178 registers and 316 of 4,256 macro inputs, on logic the ECO does not touch (pending `kwdr_eco:rtl`, `tool:`); `make eco-cones` passes |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | the same |
| starting utilization of the free area (own check) | 46% | 46.4% (core 1.44 um and 3.78 um inside the die) | the same outline |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.222 ns, hold +0.021 ns | met, 39 of 39: setup +0.214 ns, hold +0.024 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.208 ns (slow), 0.111 typical, 0.130 fast | met: 0.207 ns (slow) |
| clock pin slew (`clocks`) | at most 150 ps | 114.9 ps | 114.9 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`) | no net above Metal5 | pass | pass |
| antennas (`antenna`) | none | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.95% on VDD (11.3 mV), 0.45% on VSS, at 154.8 mW | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (0 markers, 2,560 s); LVS 12 of 12 | DRC 3 of 3 (0 markers); LVS 12 of 12 |
| shapes in the notch or outside the die (own check) | none on any layer | pass, none on any of 35 layers | pass |
| drain-path clock leaves with a free sink (DR-6, own check) | at most 7 sinks, one near each gain-select register | pass | new flops on leaves of 7 and 4 sinks |
| ECO cells added plus moved (goal) | at most 200 | -- | 64 added, 0 moved (`eco_cells` 64); `frozen` passes |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |

## State

The RTL is frozen at fcda638 with two changes since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze) and the clock gates for power of release 1.3 (67c9a9c,
specification, section Power). The documents are those of the commit that carries
this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`, the integration notes and pin table from
  R31's and E7's databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with a frozen outline and
  pinned thread counts.
- The base revision passes sign-off (R31), `clocks` included, with every
  scan chain on `clk` ending next to the scan pins (R30's change).
- No shape of the block lies outside its die rectangle or in the notch
  (`make outline-check`, own check, on both revisions' GDS). The core stands
  1.44 um inside the west and east edges and 3.78 um inside the south and
  north edges; rails, straps and supply pins end inside. The abstract
  obstructs each layer over its own shapes' extent, inside the L.
- The own clock report (`make clock-report`) extracts the routed database
  and holds the port registers to 0.5 ns of their clock's mean; it failed on
  R29's final database as sign-off did, and on R31's gives 0.208 ns (slow).
  It does not time the typical corner (verification notes, section Own
  clock report).
- The electrical stage repairs slew, capacitance and hold misses that the
  antenna stage leaves; the ECO flow runs it after its own antenna rounds.
- The ECO revision passes every sign-off check but `rtl`: timing, clocks,
  electrical, antennas, routing, `equiv`, gate-level simulation, grid, IR
  drop, DRC, LVS, `frozen` and its 200-cell goal (64 cells on R31's
  database by make; the clock tree, SRAMs and every base cell in place).
- The LEF and Liberty views of both revisions are committed and rebuilt
  equal; the abstract carries the L and each pin's antenna areas.

Open (in `signoff/pending` with its figure and cause):

- `rtl`, ECO revision, pending row marked `tool:`: sign-off's rtl check
  reports the ECO netlist unequal to the patched RTL at 525 registers and
  316 macro inputs, first `u_input.control_word[0]`, on E5, E6 and E7 alike.
  Three attempts are recorded (E7a to E7c in `runs/`): the failure follows
  the final netlist, not `files.synth` (with the base synthesis there the
  points list is the same byte for byte, and the base revision passes with
  the patched synthesis); the two syntheses hold the same registers outside
  the drain paths, so there is nothing in the ECO's synthesis to align; and a
  `[[retimed]]` entry leaves the points list unchanged. The check itself
  proves both steps between the two: `equiv` proves the ECO netlist equal to
  the patched synthesis, and `rtl` proves that synthesis equal to the
  patched RTL. Standing in: `make eco-cones` (own check: every register
  outside the ECO's 22 changed and new ones, every macro input and every
  output has the base revision's fan-in cone; its failing demonstration is
  `make eco-cones-fault`) together with `equiv`. Tried again with signoff
  1.6d on E7's database: the same counts and the same first register.
- `signoff run --release` at e76443c (R31's record): `SIGNOFF PASS kwdr:
  31 passed` on the base revision; `SIGNOFF FAIL kwdr_eco (not signed
  off): 31 passed; failed: rtl` on the ECO revision, since a pending row
  does not hold under `--release`. Both note that the kit's extra DRC
  rules were not run for a release of over 10,000 cells.
- CI (`.ci/run`) was not run on release 1.2; its last pass was at 9b15310.
- The worst static drop moved from VSS (R30, 0.72%) to VDD (R31, 0.95%,
  at output buffer 0's capture registers below the notch), under the
  block's 1.5%; not chased.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make stitch cts route post-route antennas electrical finish gds handoff` | the back end after placement: scan chains, clock trees, routing, repair on the extracted routes, antenna repair, the electrical stage on the routed database (slew, capacitance and hold), fill and final database, GDS, hand-off views in `build/handoff` |
| `make eco-tree eco-synth eco eco-gds handoff-eco` | the ECO revision: patched tree, its synthesis, the ECO on the base revision's final database with the base's electrical stage on its routes (`make eco-electrical`), GDS, hand-off views in `build/handoff_eco` |
| `make signoff` | everything from the committed files to both revisions' GDS and views, then side by side: the base revision's own checks and `signoff run --record` on `signoff/kwdr.toml` (`make signoff-base`), and the ECO revision's scan test, `make eco-cones`, outline check and `signoff run --record` on `signoff/kwdr_eco.toml` (`make eco-signoff`) |
| `make eco-cones`, `make eco-cones-fault` | the ECO netlist's unchanged cones against the base revision's final netlist, and its failing demonstration |
| `make own-checks`, `make own-faults` | floorplan and utilization check, four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, port registers within 0.5 ns of their clock's mean, skew and slew of each tree, SRAM lead), outline check of the GDS (notch and die edges), and their failing demonstrations, with the abstract's pin antenna areas and layer extents |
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
