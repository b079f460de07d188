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

![The block, R24's final database: macros by role, cells by unit](runs/layout.png)

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. The
last full sign-off runs were made on R24, a clean build by make from an empty
build folder (`make route` at c763785, then `make -j2 handoff handoff-eco` at
634b976), in R24's checkout: the base revision at b8d9516 and the ECO
revision (E2, the ECO on R24's final database) at 74d2803, which is b8d9516
with 6d9d68e on top. The latest build, R25, ran by make from an empty build
folder at c2c606c with the fixes that R24's sign-off called for, and reached
the GDS and views of both revisions at 0b991cb after three stops of its
route stage. R25 has had sign-off's `slack`, `clocks` and `electrical`
checks only (`signoff run --only`), not a full run. The views in `views/`
are R25's, those in `views/eco/` E3's, the ECO on R25. R26 ran the repair stage in passes (466d4dd) on R25's routed database and passed sign-off's `slack` check. Records are in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, base revision (`signoff/kwdr.toml`) | SIGNOFF PASS | R24: SIGNOFF FAIL, 28 checks pass, `clocks` fails, `electrical` open. R25 (three checks): `electrical` passes, `slack` and `clocks` fail | R24, R25 |
| sign-off, ECO revision (`signoff/kwdr_eco.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `rtl` and `clocks` fail, `electrical` open | E2 |
| cycles per tile, sustained workload | at most 2,176 | 2,048, both revisions | R24, E2 (bench) |
| bench, coverage, mutants, gate-level simulation | all pass | pass, both revisions; base lines 99.7%, branches 99.0%, mutants 100% and 80% of control | R24, E2 |
| equivalence, final netlist against synthesis and RTL | proved | base: `equiv` and `rtl` pass; ECO: `equiv` passes, `rtl` fails (525 of 9,178 registers differ from the patched RTL; it passes against the resynthesized patched netlist, which `equiv` proves equal to the final one) | R24, E2 |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,407 um2, the frozen outline | R24, R25 |
| starting utilization of the free area | 46% | 45.9% | R25 |
| placed setup slack, slow corner, ideal clocks | within 5% of 8.474 ns | +0.057 ns | R25 |
| setup and hold on the extracted routes, every corner | met | R24: met, both revisions (sign-off `slack`, 39 of 39). R25: setup met, hold -0.011 ns at one SRAM data pin at the fast corner. R26 (repair passes on R25's routes): met, 39 of 39 | R24, E2, R25, R26 |
| port-register clock spread (sign-off `clocks`) | within 0.5 ns of the mean | fails: bank 0's `write_address[5]`, the end of scan chain 2, 0.81 ns after the mean at the slow corner (R24 1.08 ns); R25 also has one clock pin at 513 ps of slew against 150 | R24, R25 |
| slew, capacitance, fanout (sign-off `electrical`) | no miss | R25: pass. R24: three SRAM address pins over their slew limit and one flop output at 301.7 fF; E2 also the new `group_halve` flops at fanout 13 against 8 (fixed in the ECO stage, not yet signed off) | R24, E2, R25 |
| antennas | none | none by the flow's check (R25); none by sign-off (R24, E2) | R24, E2, R25 |
| global-route overflow, router markers | none | overflow 0, 0 router markers | R25 |
| static IR drop | 3% (the block's goal 1.5%) | 0.65% (7.8 mV) worst static drop at 154.2 mW | R24 |
| DRC and LVS of the GDS | pass | pass, both revisions: no marker in the kit's decks, LVS 12 of 12 | R24, E2 |
| notch free of the block's shapes (own check) | no shape on any layer | pass, no shape on any of 35 layers | R25 |
| drain-path clock leaves with a free sink (DR-6) | at most 7 sinks, one free near each gain-select register | pass (own check on R24's final database); the ECO used two (E2) | R24, E2 |
| ECO cells added plus moved | at most 200 | 62 added, 0 moved, no SRAM moved (fillers and diodes apart) | E2 |
| CI (`make ci`, the test command) | pass | passed at c2c606c (1,466 s) | |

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
  sign-off's own extraction, for both revisions, in R24 and E2. The repair
  stage after routing mends setup by gate sizing, hold by repair and delay
  cells, and slew and capacitance at macro pins by sizing or a buffer, and
  the antenna stage follows it.
- Slew, capacitance and fanout (sign-off `electrical`) pass on R25, and the
  notch is clear of shapes on R25's GDS.
- The hand-off abstract carries each pin's antenna gate and diffusion areas.
- Antennas, equivalence, gate-level simulation, routing, grid and IR: pass.
- The ECO: 62 cells on R24's database, the clock tree, SRAMs and every base
  cell in place (sign-off's `frozen` check).

Open (each in `signoff/pending` or listed here, with its cause):

- `clocks`: bank 0's `write_address[5]`, which ends scan chain 2 and so
  counts as a port register, is 0.81 ns late on R25 (1.08 on R24). Its
  branch driver is already the largest buffer, and its two loads 500 um away
  see 0.83 ns of slew, so the tree needs a repeater on that wire, or the
  chain must end on a register near the mean. One port register that the
  tree stage put on a trunk net sees 513 ps of clock slew at the typical
  corner (limit 150).
- `slack`: on R25, hold misses by 0.011 ns at one SRAM data pin at the fast
  corner, because the repair stage repaired hold before its reroute of 295
  nets and did not time again after it. The stage now runs in passes until
  the extracted routes meet setup and hold (466d4dd); on R25's routed
  database (R26) the second pass met both, and sign-off's `slack` check
  passed, 39 of 39.
- The ECO revision's `rtl` check fails (E1, E2), while it passes against the
  resynthesized patched netlist, which `equiv` proves equal to the final
  one. The cause is not found (E2's record has the trials).
- R25 has had no full sign-off run, nor has E3, the ECO on it, whose views
  are in `views/eco/`; the ECO revision's last sign-off run is E2's.
- `make signoff` has not run in one piece at one commit.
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
