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

![The block, R29's final database: macros by role, cells by unit](runs/layout.png)

## Targets and results

Release 1.0 of both revisions (tag `v1.0`) is built by make from the
committed files, and **it is not signed off**: sign-off ends in SIGNOFF OPEN for both
revisions, not SIGNOFF PASS. One clock target is missed on both (`clocks`),
and the ECO revision's `rtl` check fails; both are listed in
`signoff/pending` with their figures and causes, and below.

The figures come from one `make signoff` run at ff5a4fd (runs R29 and E5 in
[runs/](runs/runs.rst)). The build folder was empty when the build began
(R29), the views were committed before the run (d749b41, 2b1fe65), and the
run rebuilt nothing, since every stage was up to date by the content of its
inputs; it then ran the own checks of both revisions and `signoff run
--record` on `signoff/kwdr.toml` and `signoff/kwdr_eco.toml` side by side
(41 min). Result lines:

    SIGNOFF OPEN kwdr (not signed off): 29 passed; open: clocks; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN kwdr_eco (not signed off): 29 passed; open: rtl, clocks; not applicable: levels, faults, record

`runs/signoff.csv` holds both runs' figures. The commits after ff5a4fd
change only records, documents and the wording of the pending rows. CI (`.ci/run` in a fresh clone
with an empty HOME, `make ci`) passed at d749b41 (11 min 35 s) and again at
4c98d33 (12 min 46 s), 12 of 12 steps.

| target | specification | base revision (R29) | ECO revision (E5) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 29 checks pass, `clocks` open | not signed off: SIGNOFF OPEN, 29 checks pass, `clocks` and `rtl` open |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; lines 99.7%, branches 99.0%, mutants 100% and control 80% (four known survivors, verification notes) | the same |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass |
| final netlist against the RTL (`rtl`) | proved | pass, 6 of 6 | **fails**: 525 of 9,178 registers and 316 of 4,256 macro inputs (pending `kwdr_eco:rtl`) |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | the same |
| starting utilization of the free area (own check) | 46% | 45.9% | the same outline |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.239 ns, hold +0.016 ns | met, 39 of 39: setup +0.243 ns, hold +0.018 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | **missed**: bank 0's `write_address[5]` 1.033 ns after the mean (slow), 0.799 typical, 0.639 fast (pending `kwdr:clocks`) | **missed**: 1.032 ns, the same register |
| clock pin slew (`clocks`) | at most 150 ps | 102.2 ps | 102.2 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`) | no net above Metal5 | pass, 6 of 6 | pass, 6 of 6 |
| antennas (`antenna`) | none | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.72% on VSS (8.65 mV), 0.20% on VDD, at 154.7 mW | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (0 markers, 2,327 s); LVS 12 of 12 | DRC 3 of 3 (0 markers); LVS 12 of 12 |
| notch free of the block's shapes (own check) | no shape on any layer | pass, none on any of 35 layers | pass |
| drain-path clock leaves with a free sink (DR-6, own check) | at most 7 sinks, one near each gain-select register | pass (nearest leaf within 51 um, 3 to 7 sinks) | new flops on leaves of 7 and 5 sinks |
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
  R29's and E5's databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with a frozen outline and
  pinned thread counts.
- Timing, slew, capacitance and fanout, antennas, routing, equivalence,
  gate-level simulation, grid, IR drop, DRC and LVS pass sign-off for both
  revisions (R29, E5). The last electrical miss, left by the antenna
  stage's reroute of an SRAM address net, is repaired by an electrical ECO
  stage on the routed database (`flow/electrical.tcl`, R29's record).
- The ECO: 64 cells on R29's database by make; the clock tree, SRAMs and
  every base cell in place, shown by sign-off's `frozen` check.
- The hand-off abstract is the L with an `OVERLAP` polygon and obstructions
  over the L only, and carries each pin's antenna areas; the LEF and
  Liberty views of both revisions are committed and rebuilt equal.

Open (each in `signoff/pending` with its figure and cause):

- `clocks`, both revisions: bank 0's `write_address[5]`, the end of scan
  chain 2 and so a port register, comes 1.03 ns after the clk port
  registers' mean at the slow corner. Its trunk net stands between banks 2
  and 3 and its loads lie between banks 0 and 1, so its wires go round the
  west bank column, which obstructs Metal1 to Metal4. Three builds of the
  committed flow missed it (R26 0.807 ns; R28 0.988 and R29 1.033, both
  with registers moved off trunk nets), and the R28 trials (buffer positions
  measured round the macros, port-register balance on global-route
  arrivals) did no better, nor did a trial that ends each scan chain on
  its flop nearest to scan_out (R29's record: chain 2 lies wholly round
  banks 0 and 1); TopMetal1 trunks met it (R27) but the locked top layer
  is Metal5. A wire through the bank column's channels, or a
  trunk of its own for that branch, has not been written.
- `rtl`, ECO revision: sign-off's rtl check fails the ECO's final netlist
  against the patched RTL, while it passes the patched RTL against its own
  synthesis in full and `equiv` proves the ECO netlist equal to that
  synthesis. The ECO netlist keeps the base synthesis's registers
  (`table_base` where the patched synthesis keeps `index`), which the check
  does not partner; the cause inside the check is not found (E2, E3 and
  R29's records).
- `signoff run --release` (at 1c84843, R29's record) fails on both
  revisions on these items alone: `SIGNOFF FAIL kwdr (not signed off): 30
  passed; failed: clocks` and `SIGNOFF FAIL kwdr_eco (not signed off): 30
  passed; failed: rtl, clocks`.
- `make signoff` ran in the main checkout after the build, not in a fresh
  clone; CI ran in a fresh clone.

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
| `make eco-tree eco-synth eco eco-gds handoff-eco` | the ECO revision: patched tree, its synthesis, the ECO on the base revision's final database, GDS, hand-off views in `build/handoff_eco` |
| `make signoff` | everything from the committed files to both revisions' GDS and views, then side by side: the base revision's own checks and `signoff run --record` on `signoff/kwdr.toml` (`make signoff-base`), and the ECO revision's scan test, notch check and `signoff run --record` on `signoff/kwdr_eco.toml` (`make eco-signoff`) |
| `make own-checks`, `make own-faults` | floorplan and utilization check, four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, skew and slew of each tree, SRAM lead), notch check of the GDS, and their failing demonstrations, with the abstract's pin antenna areas |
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
