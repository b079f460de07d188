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

![The block, R27's final database (R28's picture not drawn): macros by role, cells by unit](runs/layout.png)

## Targets and results

The design is **not signed off**, and release 1.0 has not been made.

The last full build is R28 (records in [runs/](runs/runs.rst)): `make handoff` of the
committed flow at 4e8d478 from an empty build folder, with its views committed at b9129ee.
Its sign-off run (`make signoff-base`) passed every own check and 26 sign-off checks
(rebuilt, slack 39 of 39, routing, equiv, rtl, lvs and the rest); `clocks` is open
(bank 0's `write_address[5]` 0.988 ns after the port registers' mean, limit 0.5) and
`electrical` fails on two small misses (an SRAM address pin at 0.617 ns of slew against
0.595, one flop output at 302.7 fF against 300); `drc` passed (3 of 3, 2,409 s). Result: SIGNOFF FAIL kwdr (not signed off),
28 passed; `runs/signoff.csv` is R28's record. The ECO revision was not
signed off on R28. The rows below older than R28 keep their runs' figures. Earlier:
R27 (603f40e) passed `clocks` with TopMetal1 trunks but failed `routing`, since the
locked top layer is Metal5; that range was taken out of the flow (247f7b8).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, base revision (`signoff/kwdr.toml`) | SIGNOFF PASS | R28: not signed off, `clocks` open, `electrical` fails, 28 checks pass incl. DRC; R27: SIGNOFF FAIL, 29 checks pass, `routing` fails (352 nets on TopMetal1); R26: SIGNOFF FAIL, 28 checks pass, `clocks` open (two registers), `rebuilt` failed against R25's views | R27, R26 |
| sign-off, ECO revision (`signoff/kwdr_eco.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `rtl` and `clocks` fail, `electrical` open | E2 |
| cycles per tile, sustained workload | at most 2,176 | 2,048, both revisions | R27, E2 (bench) |
| bench, coverage, mutants, gate-level simulation | all pass | pass, both revisions; mutants: the four known control survivors (verification notes) | R27, E2 |
| equivalence, final netlist against synthesis and RTL | proved | base: `equiv` and `rtl` pass; ECO: `equiv` passes, `rtl` fails (525 registers; the same on E3, and 521 for the patched RTL against the base netlist) | R27, E2, E3 |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | R27 |
| starting utilization of the free area | 46% | 45.9% | R27 (own check) |
| setup and hold on the extracted routes, every corner | met | met: setup +0.364 ns, hold +0.006 ns (sign-off `slack`, 39 of 39); R26 +0.201 and +0.012 | R27, R26 |
| port-register clock spread and clock pin slew (sign-off `clocks`) | within 0.5 ns of the mean; 150 ps | R27 (TopMetal1 trunks): pass. R25/R26 (Metal5): fail, bank 0's `write_address[5]` 0.81 ns after the mean, `head_word[20]` 480 to 513 ps | R27, R26 |
| routing below the locked top layer (sign-off `routing`) | no net above Metal5 | R27: fails, 352 nets on TopMetal1; R26: pass | R27, R26 |
| slew, capacitance, fanout (sign-off `electrical`) | no miss | pass | R27, R26 |
| antennas | none | none (sign-off `antenna`) | R27, R26 |
| global-route overflow, router markers | none | overflow 0, 0 router markers | R27 |
| static IR drop | 3% (the block's goal 1.5%) | pass (sign-off `ir`); 0.65% (7.8 mV) worst static drop at 154.2 mW in R24 | R27, R24 |
| DRC and LVS of the GDS | pass | pass: DRC 3 of 3 (4,579 s); LVS 12 of 12 | R27, R26 |
| notch free of the block's shapes (own check) | no shape on any layer | pass, no shape on any of 35 layers | R27 |
| drain-path clock leaves with a free sink (DR-6) | at most 7 sinks, one free near each gain-select register | pass (own check) | R27 |
| ECO cells added plus moved | at most 200 | 64 added, 0 moved, no SRAM moved (fillers and diodes apart) | E4 |
| CI (`make ci`, the test command) | pass | passed at the last landing (6d50bf5, 1,281 s) | |

## State

The RTL is frozen at fcda638 with one change since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze). The figures above name their runs; the documents are
those of the commit that carries this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with a frozen outline and
  pinned thread counts.
- Timing: setup and hold met on the extracted routes at every corner in
  sign-off's own extraction (R26, R27, E2). The repair stage after routing
  runs in passes until its extracted routes meet setup and hold.
- Slew, capacitance and fanout, antennas, equivalence, gate-level
  simulation, grid and IR pass (R26, R27); the notch is clear of shapes.
- The hand-off abstract carries each pin's antenna gate and diffusion areas.
- The ECO: 64 cells on R27's database by make, the clock tree, SRAMs and
  every base cell in place (the stage's own count); on R24's database (E2)
  sign-off's `frozen` check passed.

Open (each in `signoff/pending` or listed here, with its cause):

- `clocks` with the committed flow: bank 0's `write_address[5]`, the end of
  scan chain 2 and so a port register, came 0.81 ns after the clk port
  registers' mean in R25 and R26, because its branch's trunk nets cross the
  west bank column on Metal2 to Metal5 and route two to four times their
  reach round it (0.8 ns of slew). R27 fixed it with TopMetal1 trunks,
  which the locked limits forbid. On Metal5, a tree-stage trial with the
  registers moved off trunk nets still puts it 0.74 ns late, and a trial
  with a buffer of its own from an earlier tree net 0.72 ns late (R27's
  record). The wire round the bank column has to be shortened or split;
  that fix has not been written. The clock pin slew of `head_word[20]`
  came from a register on a trunk net, which the tree stage now moves.
- The committed views in `views/` are R27's and `views/eco/` E3's; the next
  build of the committed flow will differ, so `rebuilt` needs the views of
  that build committed before its sign-off run.
- The ECO revision's `rtl` check fails (E1, E2, E3), while it passes against
  the resynthesized patched netlist, which `equiv` proves equal to the final
  one, and fails almost the same way for the patched RTL against the base
  netlist. The cause is not found (E2's and E3's records have the trials).
- `make signoff` has not run in one piece from an empty build folder at one
  commit since R24; R27 reused R25's folders up to the scan stage.
- Release 1.0 and `signoff run --release` wait for both revisions to pass.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make stitch cts route post-route antennas finish gds handoff` | the back end after placement: scan chains, clock trees, routing, repair on the extracted routes, antenna repair, fill and final database, GDS, hand-off views in `build/handoff` |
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
