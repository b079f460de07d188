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

![The block, R37's final database: macros by role, cells by unit](runs/layout.png)

## Targets and results

Both revisions are signed off in the outline that the floorplan's own free
area gives at 46% starting utilization: 2,908.80 x 1,942.92 um with a
1,163.52 x 873.18 um notch, 5,651,566 um2 of die against release 1.4's
5,881,312 (specification, sections Outline and Outline from the first
synthesis). The base revision is R37 and the ECO revision E10, the ECO on
R37's final database, both built by make from the committed files with the
flow of e1527f1 (runs/, R37's and E10's records); R37 takes R36's
databases up to the route stage, whose inputs did not change since, and no
fresh clone rebuilt either revision from an empty build folder for this
commit. The views of both are
committed (d940c72, 97e28df). `make signoff-base` at d940c72 and `make
eco-signoff` at b205cda, the two halves of `make signoff`, ran the own
checks of each revision (0 failed) and `signoff run --record` on each
configuration, and ended in:

    SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record

Their figures are in `runs/signoff.csv`. At a64a0f7, with this checkout's
build, `signoff run --release` on both configurations side by side (each in
its own output folder, `-j 4`) ended in:

    SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

`lock` passed 3 of 3 on each, `record` 16 of 16 and 17 of 17. Both note
that the kit's extra DRC rules are not run for a release of over 10,000
cells. CI (`.ci/run` in a clone, with an empty `HOME`) passed at a64a0f7
(12 steps passed, 0 failed, 851 s of steps). The commits after a64a0f7
change only the README and run records.

Closed in this commit, against release 1.4:

- The free area is measured on the floorplan: the core less the union of
  the macro-plus-halo boxes clipped to the core. `flow/outline.tcl`
  derives the outline from it on the floorplan that `flow/floorplan.tcl`
  builds (both use `flow/macro_plan.tcl`). Release 1.4 counted a whole
  20 um halo ring for each macro; its starting utilization, measured this
  way, was 42.3%, not the 46.0% it stated.
- `scripts/check_utilization.tcl` measures the starting utilization on the
  floorplan database (45.8%, `make check`, in CI) and holds it to 46% +- 1
  point. `make check-fault` builds two off databases (the core widened by
  300 um, and buffers worth 4% of the cell area added) and expects that
  failure alone; CI runs them.
- The east column of input buffers stands against the notch line, which
  cured the global-route overflow of the first build in this outline
  (R35's record).
- The hand-off SDCs propagate both clocks without a condition
  (`scripts/handoff_sdc.py`); `make handoff-sdc-check` reads each alone
  with the hand-off netlist and fails on an ideal clock, and `make
  handoff-sdc-fault` shows it failing on the flow's own SDCs, which release
  1.4 handed off unchanged.
- The flow's port-register balance measures against sign-off's reference,
  the mean clock arrival of all registers of the clock, and after routing
  it gives a late branch of port registers an earlier input (R37: `clk`
  port skew 0.346 ns; R36, without it, failed at 0.510 ns).
- The electrical stage buffers a weak gate on a failing setup path, an
  SRAM pin left over the antenna limit and, in every stage, a driver that
  no larger drive clears, and locks unchanged cells while it legalizes.

| target | specification | base revision (R37) | ECO revision (E10) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| die area (locked goal) | at most 5,900,000 um2 | **5,651,566 um2** (release 1.4: 5,881,312) | the same |
| starting utilization of the free area (own check on the floorplan database) | 46% +- 1 point | **45.8%** (release 1.4, measured the same way: 42.3%) | the same outline |
| power at the sustained workload (goal, both revisions) | at most 131 mW | **127.68 mW** (R34: 129.36) | **127.68 mW** |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; control mutants 17 of 20 (survivors 96, 99 and 108, verification notes) | pass; the same survivors |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass | pass |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.164 ns, hold +0.009 ns | met, 39 of 39: setup +0.159 ns, hold +0.015 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.346 ns (slow), 0.286 typical, 0.247 fast | met: 0.342 ns (slow), 0.282 typical, 0.244 fast |
| clock pin slew (`clocks`) | at most 150 ps | 78.5 ps | 78.5 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`), antennas (`antenna`) | pass | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.64% on VSS (7.66 mV), 0.14% on VDD | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (2,431 s); LVS 12 of 12 | DRC 3 of 3 (2,500 s); LVS 12 of 12 |
| shapes in the notch or outside the die (own check) | none on any layer | pass, none on any of 35 layers | pass |
| ECO cells added plus moved (goal) | at most 200 | -- | 60 (60 added, 0 moved); `frozen` passes, 7 of 7 |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |
| hand-off SDCs read alone, both clocks propagated (own check) | propagated | pass | pass |

Release 1.4 (tag `v1.4`, R34 and E9), release 1.3 (tag `v1.3`, R33 and
E8), release 1.2 (tag `v1.2`, R31 and E7) and release 1.1 (tag `v1.1`)
stay as tagged; their figures are in their records in `runs/`.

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
  table from R37's and E10's databases.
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
- Both revisions pass sign-off, `clocks` included, with every scan chain on
  `clk` ending next to the scan pins and starting on an ungated flop.
- No shape of the block lies outside its die rectangle or in the notch
  (`make outline-check`, own check, on both revisions' GDS).
- The ECO revision by make on R37's database (the clock tree, SRAMs and
  every base cell in place), with `frozen`, `rtl` and the 200-cell goal
  passing; the pending list is empty.
- The LEF and Liberty views of both revisions are committed and rebuilt
  equal; the abstract carries the L and each pin's antenna areas. The
  hand-off SDCs propagate both clocks.

Open, waived or not met:

- The starting utilization counts no tie cells: the floorplan's tie repair
  adds 10,508 (76,263 um2), with which it would read 49.4%. The
  specification says so.
- The worst hold slack is +0.009 ns (fast corner, `u_drain.u_skid.out_data[26]`),
  an endpoint that the electrical stage left without a delay cell because
  its setup slack (0.469 ns) is under the stage's 1 ns reserve.
- The final database has 1,343 hold delay cells by the power breakdown's
  count, against 968 on R34 (release 1.4); the rise came with the derived
  outline (R36: 1,403 delay cells) and was not analysed.
- The grid script leaves a row rail that runs along an SRAM halo edge
  without via stacks over the macro's width (R31's worst point). The
  weakness is not fixed.
- The worst `VSS` drop lies at the west edge of the core (0.64%, 7.66 mV at
  a repair buffer at 7.2, 1,167.8 um), as on R34 (0.55%); not analysed.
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
| `make eco-cones`, `make eco-cones-fault` | the ECO netlist's unchanged cones against the base revision's final netlist, and its failing demonstration |
| `make own-checks`, `make own-faults` | floorplan and utilization checks, hand-off SDCs read alone (both clocks propagated), four-state reset, scan shift through every chain on the final netlist, clock-leaf check, clock report (insertion delay, port registers within 0.5 ns of their clock's mean, skew and slew of each tree, SRAM lead), outline check of the GDS (notch and die edges), and their failing demonstrations, with the abstract's pin antenna areas and layer extents |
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
