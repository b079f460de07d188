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

![The block, R18's database: macros by role, cells by unit](runs/layout.png)

## Targets and results

The design is **not signed off**. The last clean build, R22 (flow of d5c2c1f, with
`flow/post_route.tcl` of 943416f), ran from synthesis to the repair
stage on the extracted routes and stopped there, so the last full sign-off run
is still R18 (9c82f99, on R17's final database). Each row names its run;
records are in [runs/](runs/runs.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cycles per tile, sustained workload | at most 2,176 | 2,048, both revisions | bench `test=workload`; sign-off's bench at 387accd (base) and 34d1e31 (ECO) |
| bench runs | all pass | base 15 of 15 items at 387accd; ECO 12 of 12 runs | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% | base 99.7% and 99.0% (R18); ECO 99.7% and 99.0% | R18; ECO tree of 34d1e31 |
| mutants caught, all and control | 26 of 30, 14 of 20 | base 30 of 30, 16 of 20 (R18); ECO 30 of 30, 16 of 20, and 12 of 13 hand mutants of the changed lines (the survivor is equivalent) | R18; ECO tree of 34d1e31 |
| die area (locked goal) | at most 5,950,000 um2 | 5,949,410 um2, the frozen outline | R18; R22 |
| starting utilization of the free area | 46% | 45.9% of the frozen outline's free area | R22 |
| placed setup slack, slow corner, ideal clocks | within 5% of 8.474 ns (-0.42 ns) | -0.133 ns | R22 |
| setup and hold after the clock trees, both corners | met | met (placement parasitics), 689 hold buffers | R22 |
| clock insertion delay at the port registers, slow | (own target: as low as the tree allows) | 2.65 ns on `clk`, 1.28 ns on `s_axis_aclk` (R17: 3.79, 1.78) | R22, tree stage |
| drain-path clock leaves with a free sink (DR-6) | at most 7 sinks, a free one near each gain-select register | pass on R17's final database; the ECO used two such sinks (E1) | R18; E1 |
| global-route overflow, detailed routing | none; no marker | 9 gcells of zero capacity at macro edges; 0 router markers | R22 |
| antennas | none | 0 after the antenna stage; 31 after the repair stage's reroute, whose diode round could not be routed (DRT-0352) | R22 |
| setup on the extracted routes, slow | met | -0.695 ns at 8 endpoints before the repair stage, which no longer repairs setup | R22 |
| hold on the extracted routes | met | -1.405 ns slow, -1.048 ns fast before the repair stage; its hold repair and delay cells left none on R17's routes (R21) | R22; R21 |
| port-register clock spread (sign-off's clocks check) | within 0.5 ns of the mean | pass in R18; on R22's extracted routes two `s_axis_aclk` port registers are 0.55 ns late by the flow's own measure | R18; R22 |
| slew, capacitance and fanout (sign-off's electrical check) | no miss | fails in R18 (99 slew, 18 capacitance misses, two full clock leaves); the causes are fixed in the flow, not yet measured | R18 |
| static IR drop | 3% (the block's goal 1.5%) | 0.75% on VSS, 0.14% on VDD | R18 |
| DRC and LVS of the GDS (sign-off) | pass | pass: no marker in the kit's decks, LVS 12 of 12 | R18 |
| notch free of the block's shapes (own check) | no shape on any layer | fails on R18's GDS (cell overhang of up to 0.24 um, boundary marker); fixed in the floorplan and GDS stages, not yet built to a GDS | R18 |
| ECO cells added plus moved | at most 200 | 88 added, 0 moved, no SRAM moved (sign-off's count, fillers and diodes apart) | E1, on R17's database |
| sign-off (`signoff run signoff/kwdr.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; antenna, electrical and slack fail (listed in `signoff/pending`) | R18, 9c82f99 |
| CI (`make ci`, the test command) | pass | passed at c6846b0 (976 s); ECO bench and mutants were added since | |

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
  GDS and hand-off views by make, with a frozen outline and pinned thread
  counts.
- Clock trees from a buffer at each clock pin, with the gates at their loads
  and 250 um between trunk buffers (R20): the mean insertion delay at the
  slow corner fell from 3.8 to 2.7 ns, and the hold buffers after the trees
  from 1,313 to 689 (R22).
- Scan chains ordered by clock tree; hold delay cells after the hold repair.
- The ECO stages (synthesis of the patched RTL, cone copy, placement, clock
  leaf and chain joins, routing, antennas, hold, GDS), run end to end on R17's
  database (E1).

Open:

- The design is not signed off, and `make signoff` has not yet run from a
  clean checkout to its end: R22 stopped in the repair stage on the extracted
  routes. Its antenna round after the reroute could not be routed (DRT-0352,
  congested guides), and its setup repair stopped with RSZ-0074; both come
  from the antenna stage's diodes, which have no global routes. Setup is
  -0.695 ns at 8 endpoints on R22's extracted routes.
- Clock trees: the dummy-load spurs (R23) and the reach of the port-register
  balance (5ed3252) are fixed in the flow after R22 and not yet built.
- The hand-off views in `views/` are R18's; they are rebuilt from the next
  final database, and sign-off's `rebuilt` check compares them then.
- The ECO revision has run only on R17's database (E1), where sign-off's
  `rtl` check failed on 525 registers outside the ECO (not understood yet)
  and `frozen` on cells that only that base had. Its sign-off, views and
  release wait for a clean base.
- The notch check fails on R18's GDS; the fix is in the floorplan and GDS
  stages of R22, which did not reach a GDS.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 with pytest, GNU patch,
and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants for both revisions, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make stitch cts route antennas post-route finish gds handoff` | the back end after placement: scan chains, clock trees, routing, antenna repair, repair on the extracted routes, fill and final database, GDS, hand-off views in `build/handoff` |
| `make eco-tree eco-synth eco eco-gds handoff-eco` | the ECO revision: patched tree, its synthesis, the ECO on the base revision's final database, GDS, hand-off views in `build/handoff_eco` |
| `make signoff` | everything from the committed files to both revisions' GDS and views, the own checks, then `signoff run --record` on `signoff/kwdr.toml` and `signoff/kwdr_eco.toml` |
| `make own-checks`, `make own-faults` | floorplan and utilization check, four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, skew and slew of each tree, SRAM lead), notch check of the GDS, and their failing demonstrations |
| `make image-final` | the pictures in `runs/` |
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
| `views/` | the base revision's LEF abstract and Liberty models, built by `make handoff` |
| `doc/` | specification, interface, design review, integration, verification |
| `runs/` | run table and records, pictures, `signoff.csv` |
