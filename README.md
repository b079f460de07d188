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

![The block, R30's final database: macros by role, cells by unit](runs/layout.png)

## Targets and results

Release 1.1 (tag `v1.1`) of both revisions is built by make from the
committed files. **The base revision is signed off**: its sign-off ends in
SIGNOFF PASS. **The ECO revision is not signed off**: its sign-off ends in
SIGNOFF OPEN, with sign-off's `rtl` check open under a pending row marked
`tool:` (below), which `make eco-cones` and `equiv` stand in for. Release
1.0 (tag `v1.0`, R29 and E5) was not signed off on either revision
(`clocks` missed on both); release 1.1 supersedes it with the scan chains
ending next to their `scan_out` pins (R30).

One `make signoff` in a fresh clone at 31196f7 (build folder empty, 00:37
to 02:51) built both revisions from the committed files to GDS and views,
ran the own checks of both and `signoff run --record` on both
configurations side by side, and ended in:

    SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl; not applicable: lock, levels, faults, record

It rebuilt the committed views equal (`rebuilt` 3 of 3 on each) and gave
every recorded figure of the main checkout's runs below, to the last digit,
except the RTL simulation's wall time. `lock` is not applicable there only
because a clone elsewhere has no locked copies beside it to compare; in the
main checkout it passes.

The figures below come from the sign-off runs in the main checkout on R30
and E6 (base revision at ba85861, ECO revision at de8d577, with the pending
rows of 5c40add; R30's record in [runs/](runs/runs.rst)), which ran as `make
signoff` runs them, side by side after the build (`make signoff-base` and
`make eco-signoff`). Result lines:

    SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN kwdr_eco (not signed off): 30 passed; open: rtl; not applicable: levels, faults, record

`runs/signoff.csv` holds both runs' figures. CI (`.ci/run` in a fresh
clone with an empty HOME, `make ci`) passed at 9b15310 in 12 min 53 s, 12
of 12 steps.

| target | specification | base revision (R30) | ECO revision (E6) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | not signed off: SIGNOFF OPEN, 30 checks pass, `rtl` open (`tool:` row) |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; lines 99.7%, branches 99.0%, mutants 100% and control 80% (four known survivors, verification notes) | the same |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass, 6 of 6 (9,247 registers) | **open**: the check reports 525 of 9,178 registers and 316 of 4,256 macro inputs, on logic the ECO does not touch (pending `kwdr_eco:rtl`, `tool:`); `make eco-cones` passes |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | the same |
| starting utilization of the free area (own check) | 46% | 45.9% | the same outline |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.016 ns, hold +0.017 ns | met, 39 of 39: setup +0.018 ns, hold +0.017 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.301 ns (slow), 0.187 typical, 0.194 fast | met: the same |
| clock pin slew (`clocks`) | at most 150 ps | 103.3 ps | 103.3 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`) | no net above Metal5 | pass, 6 of 6 | pass, 6 of 6 |
| antennas (`antenna`) | none | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.72% on VSS (8.64 mV), 0.21% on VDD, at 154.6 mW | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (0 markers, 2,334 s); LVS 12 of 12 | DRC 3 of 3 (0 markers); LVS 12 of 12 |
| notch free of the block's shapes (own check) | no shape on any layer | pass, none on any of 35 layers | pass |
| drain-path clock leaves with a free sink (DR-6, own check) | at most 7 sinks, one near each gain-select register | pass | new flops on leaves of 7 and 5 sinks |
| ECO cells added plus moved (goal) | at most 200 | -- | 64 added, 0 moved (`eco_cells` 64); `frozen` passes |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |

## State

The RTL is frozen at fcda638 with one change since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze). The documents are those of the commit that carries
this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`, the integration notes and pin table from
  R30's and E6's databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with a frozen outline and
  pinned thread counts.
- The base revision passes sign-off (R30): every check, `clocks` included.
  The last clock miss, the end of scan chain 2 on the branch that goes
  round the west bank column (1.033 ns after the mean clock arrival of all
  `clk` registers in R29), is gone since each chain on `clk` ends on a flop
  next to the scan pins (`flow/stitch.tcl`, R30's record).
- The own clock report (`make clock-report`) holds the port registers to
  the same 0.5 ns and fails on R29's final database as sign-off did. On
  R30's it gives 0.301 ns (slow) and 0.194 ns (fast), sign-off's figures;
  it does not time the typical corner (verification notes, section Own
  clock report).
- The ECO revision passes every sign-off check but `rtl`: timing, clocks,
  electrical, antennas, routing, `equiv`, gate-level simulation, grid, IR
  drop, DRC, LVS, `frozen` and its 200-cell goal (64 cells on R30's
  database by make; the clock tree, SRAMs and every base cell in place).
- The hand-off abstract is the L with an `OVERLAP` polygon and obstructions
  over the L only, and carries each pin's antenna areas; the LEF and
  Liberty views of both revisions are committed and rebuilt equal.

Open (in `signoff/pending` with its figure and cause):

- `rtl`, ECO revision, pending row marked `tool:`: sign-off's rtl check
  reports the ECO netlist unequal to the patched RTL at 525 registers and
  316 macro inputs, first `u_input.control_word[0]`, whose flops have the
  same one-flop cones in the ECO netlist as in the base revision's, where
  the same check proves them against the same RTL; its points list pairs
  registers that synthesis renamed or merged with the wrong RTL registers
  (R30's record). The
  ECO netlist equals the patched RTL by two passing sign-off results:
  `equiv` proves it equal to the resynthesized patched RTL, and `rtl`
  proves that synthesis equal to the patched RTL (R29's record). Standing
  in: `make eco-cones` (own check: every register outside the ECO's 22
  changed and new ones, every macro input and every output has the base
  revision's fan-in cone; its failing demonstration is `make
  eco-cones-fault`) together with `equiv`.
- `signoff run --release` at d508479 (R30's record): `SIGNOFF PASS kwdr:
  31 passed` on the base revision; `SIGNOFF FAIL kwdr_eco (not signed
  off): 31 passed; failed: rtl` on the ECO revision, since a pending row
  does not hold under `--release`. Both note that the kit's extra DRC
  rules were not run for a release of over 10,000 cells.
- Setup slack is thin: +0.016 ns at the slow corner
  (a configuration-write path), met with the specification's uncertainty
  and derates (R29 had +0.239 ns).

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make stitch cts route post-route antennas electrical finish gds handoff` | the back end after placement: scan chains, clock trees, routing, repair on the extracted routes, antenna repair, the electrical ECO on the routed database, fill and final database, GDS, hand-off views in `build/handoff` |
| `make eco-tree eco-synth eco eco-gds handoff-eco` | the ECO revision: patched tree, its synthesis, the ECO on the base revision's final database with the base's electrical stage on its routes (`make eco-electrical`), GDS, hand-off views in `build/handoff_eco` |
| `make signoff` | everything from the committed files to both revisions' GDS and views, then side by side: the base revision's own checks and `signoff run --record` on `signoff/kwdr.toml` (`make signoff-base`), and the ECO revision's scan test, `make eco-cones`, notch check and `signoff run --record` on `signoff/kwdr_eco.toml` (`make eco-signoff`) |
| `make eco-cones`, `make eco-cones-fault` | the ECO netlist's unchanged cones against the base revision's final netlist, and its failing demonstration |
| `make own-checks`, `make own-faults` | floorplan and utilization check, four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, port registers within 0.5 ns of their clock's mean, skew and slew of each tree, SRAM lead), notch check of the GDS, and their failing demonstrations, with the abstract's pin antenna areas |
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
