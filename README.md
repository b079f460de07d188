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

![The block, R33's final database (release 1.3): macros by role, cells by unit](runs/layout.png)

## Targets and results

Release 1.3 (tag `v1.3`) takes the block's power at the sustained workload
from 154.8 mW (release 1.2, R31) to 128.82 mW, under the chip's budget of
131 mW, with the same function, cycle counts, outline, pins and limits.
Both revisions are built by make from the committed files, and **both are
signed off**: each sign-off ends in SIGNOFF PASS, with `power_mw` at most
131 as a goal in each configuration. The change:

- The specification's Power section and the clock gates behind it went
  through the requirements' design review in two rounds before the RTL
  changed (findings PR-1 to PR-7 in `doc/design_review.rst`). The RTL
  change (67c9a9c) adds 50 gates behind the project's clock-gate wrapper,
  joined to `test_mode` like the existing ones: two on the configuration
  registers, one on each of the FIFO's and output queue's 16 entries, and
  one on each SRAM wrapper's capture registers. No port, cycle count or
  output changed; bench, coverage and mutants pass as before, for the ECO
  revision too.
- The clock trees use `sg13g2_buf_4` leaves and `sg13g2_inv_4` dummy
  loads; the SRAM read lead is built in front of each capture gate; a scan
  chain of gated trees starts on an ungated flop; the electrical stage runs
  twice, and on the ECO's locked database repairs by buffers only.
- `make power-breakdown` (scripts/clock_tree_map.tcl,
  scripts/power_breakdown.py) splits sign-off's per-instance power by
  group, unit, clock tree and gate. Flip-flops went from 43.1 to 30.4 mW
  and the clock tree from 36.0 to 23.8 mW; the SRAMs stay at 61.3 mW, since
  their enables were already high only on real accesses (R32's record).

One `make signoff` in a fresh clone at fef2d74 (build folder empty, 19:03
to 21:39) built both revisions from the committed files to GDS and views,
ran the own checks of both and `signoff run --record` on both
configurations side by side, and ended in:

    SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record

Its figures are in `runs/signoff.csv` (9b861e9). `lock` has nothing to
compare in a clone without the locked copies beside it; the release runs
below ran it. The build equals R33 and E8 of the main checkout (the same
views, scan chains, reports and figures). At 9b861e9, with that build,
`signoff run --release` on both configurations in the main checkout ended
in:

    SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

Both note that the kit's extra DRC rules are not run for a release of over
10,000 cells. The figures below come from the fresh-clone run (R33's and
E8's records in [runs/](runs/runs.rst)).

| target | specification | base revision (R33) | ECO revision (E8) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| power at the sustained workload (goal, both revisions) | at most 131 mW | **128.82 mW** (R31: 154.8) | **128.83 mW** |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; lines 99.7%, branches 99.0%, mutants 100% and control 85% (17 of 20, survivors 96, 99 and 108, verification notes) | pass; control 17 of 20, the same survivors |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass | pass (open in release 1.2 under a `tool:` row) |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | the same |
| starting utilization of the free area (own check) | 46% | **44.8%, waived** (below) | the same outline |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.027 ns, hold +0.021 ns | met, 39 of 39: setup +0.027 ns, hold +0.021 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.456 ns (slow), 0.252 typical, 0.154 fast | met: 0.455 ns (slow) |
| clock pin slew (`clocks`) | at most 150 ps | 87.0 ps | 87.0 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`) | no net above Metal5 | pass | pass |
| antennas (`antenna`) | none | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.40% on VSS (4.76 mV), 0.24% on VDD | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (0 markers, 2,581 s); LVS 12 of 12 | DRC 3 of 3 (0 markers); LVS 12 of 12 |
| shapes in the notch or outside the die (own check) | none on any layer | pass, none on any of 35 layers | pass |
| drain-path clock leaves with a free sink (DR-6, own check) | at most 7 sinks, one near each gain-select register | pass | new flops on leaves of 2 and 6 sinks |
| ECO cells added plus moved (goal) | at most 200 | -- | 60 added, 0 moved (`eco_cells` 60); `frozen` passes |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |

Release 1.2 (tag `v1.2`, R31 and E7) and release 1.1 (tag `v1.1`, R30 and
E6) stay as tagged; their figures are in their records in `runs/`.
Release 1.2 was not rebuilt from its tag during this release's work.

## State

The RTL is frozen at fcda638 with two changes since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze) and the clock gates for power of release 1.3 (67c9a9c,
specification, section Power). The documents are those of the commit that carries
this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`, the integration notes (power, IR drop,
  clock insertion, pin antenna areas) and pin table from R33's and E8's
  databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions; the testbench and its cases are
  the locked copies.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with a frozen outline and
  pinned thread counts.
- Power at most 131 mW on the sustained workload for both revisions
  (128.82 and 128.83 mW), with the gates' open rates from sign-off's
  activity in R32's record (configuration 0, FIFO and output-queue entries
  about 3% each, SRAM captures 11% to 59%).
- Both revisions pass sign-off, `clocks` included, with every scan chain on
  `clk` ending next to the scan pins and starting on an ungated flop.
- No shape of the block lies outside its die rectangle or in the notch
  (`make outline-check`, own check, on both revisions' GDS). The core stands
  1.44 um inside the west and east edges and 3.78 um inside the south and
  north edges; rails, straps and supply pins end inside. The abstract
  obstructs each layer over its own shapes' extent, inside the L.
- The own clock report (`make clock-report`) extracts the routed database
  and holds the port registers to 0.5 ns of their clock's mean. It does not
  time the typical corner (verification notes, section Own clock report).
- The ECO revision: 60 cells on R33's database by make (the clock tree,
  SRAMs and every base cell in place), `frozen` and its 200-cell goal pass,
  and sign-off's `rtl` check passes on it, so the pending list is empty.
- The LEF and Liberty views of both revisions are committed and rebuilt
  equal; the abstract carries the L and each pin's antenna areas.
- CI (`.ci/run`, 12 steps) passed in a clone with an empty `HOME` at
  379e5da (749 s of steps) and at f4bb4cf, the release's documents before
  this line (956 s); an earlier CI run at 4d1e405 failed on the
  floorplan check's starting utilization and on its failing demonstration,
  which expected one failure and saw two.

Open, waived or not met:

- Starting utilization: the requirements ask for 46% of the free area, and
  release 1.3's netlist fills 44.8% of the frozen outline's free area (the
  gates took the entries' write multiplexers out). The outline stays as the
  chip has it, so the floorplan check prints the figure as WAIVED, with that
  reason, down to a floor of 44%, and still fails below it or above 47%
  (`make check-fault` shows both). The specification, section Floorplan,
  Outline, records the waiver. It is not a pass.
- Setup slack fell to +0.027 ns and `clk` port skew rose to 0.456 ns
  against 0.5 ns; both are met with little margin, and hold delay cells rose
  from 965 to 1,693. Not chased further (R32's record).
- Design review PR-2 (scan does not observe the gates' enables; `test_mode`
  opens every gate) and PR-3 (a mutated enable changes no output) stay open
  as known limitations, like the existing lane and drain gates. Scan-shift
  power, with every gate open, was not measured.
- The worst static drop is 0.40% on VSS at output buffer 3's capture
  registers; why the VDD drop fell from 0.95% to 0.24%, more than the power
  did, was not analysed.
- Three control mutants, 96, 99 and 108, survive in both revisions
  (`signoff run signoff/kwdr.toml --only coverage,mutants -j 3 --out
  build/signoff/kwdr.mutants` at 184fd6d, and the same on
  `signoff/kwdr_eco.toml`). Each is listed with its reason in the
  verification notes, section Surviving mutants, and `make
  control-hand-mutants` builds them by hand. The locked testbench was not
  changed.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan check and its failing demonstrations (a pin on the north edge, starting utilization 43.5% and 47.5%, an output buffer without grid vias), `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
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
