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

![The block, R34's final database (release 1.4): macros by role, cells by unit](runs/layout.png)

## Targets and results

**This commit is between releases, and nothing in it is signed off beyond
release 1.4.** Its flow derives the outline from the free area that the
floorplan's macros and halos leave in the core, measured on the floorplan
itself (2,908.80 x 1,942.92 um with a 1,163.52 x 873.18 um notch, 5,651,566
um2 of die), places the east input buffers against the notch line, checks
the starting utilization on the floorplan database (45.8%, own check,
`make check`), and writes the hand-off SDCs with both clocks propagated
(`make handoff-sdc-check`). Release 1.4's starting utilization, measured
the same way, was 42.3%, not the 46.0% stated further down; and its
hand-off SDCs left both clocks ideal for a chip that reads them alone.

The base revision was rebuilt in the derived outline as R35 and R36
(runs/). R35's global route overflowed over bank 7 and the east input
buffers. R36 moved the east input column to the notch line, routed with no
overflow and no router marker, and reached a final database, GDS and
hand-off views (flow at 9a1cef7; the electrical stage now buffers a weak
gate on a failing setup path and an SRAM pin left over the antenna limit,
and locks unchanged cells while it legalizes). A partial sign-off on it
(`signoff run signoff/kwdr.toml --only slack,clocks,electrical,antenna,routing`,
R36's record) passed `slack` (setup +0.077 ns, hold +0.020 ns), `antenna`
and `routing`, and failed `electrical` (one hold cell's input net: 4.6 ns
of slew, 482 fF) and `clocks` (`clk` port skew 0.510 ns against 0.5, and
one clock pin at 169.65 ps at the typical corner). What is open:

- Sign-off of the derived outline: the base revision fails `electrical`
  and `clocks` (above); DRC, LVS, power, IR and the other checks were not
  run on it. The ECO revision was not rebuilt on it.
- views/ and views/eco/ stay release 1.4's, since no layout of the derived
  outline is signed off; R36's views were built but not committed.
- The flow's port-register balance measures against the port registers'
  own mean, not sign-off's mean of all registers; R36's port skew fails by
  10 ps on that.
- The starting utilization counts no tie cells: the floorplan's tie repair
  adds 10,508 (76,263 um2), with which it would read 49.4%.
- Every figure, view and table below is release 1.4's (tag `v1.4`, R34 and
  E9), at release 1.4's outline.

Closed in this commit: the outline derivation and the starting-utilization
check on the floorplan database with its failing demonstrations in CI; the
hand-off SDCs with both clocks propagated, checked alone with R36's
hand-off netlist (`make handoff-sdc-check`, and `make handoff-sdc-fault` on
the flow's own SDCs); the interface document's reset latency row, pass
numbering, configuration beats in the bus-reset window, clock ratios and
stopped clocks. CI (`.ci/run` in a clone, empty `HOME`) passed at 80175b7
(12 passed, 0 failed, 920 s of steps) and at b89b966 (12 passed, 0 failed,
858 s); this commit changes only this paragraph.

Release 1.4 (tag `v1.4`) gives the chip back the area that release 1.3's
clock gates freed. The outline is derived again from the netlist's cell area
at 46% of the free area inside the core: 2,969.28 x 1,980.72 um with a
1,187.52 x 892.08 um notch, 5,881,312 um2 of die against 5,949,407 um2
(specification, section Outline from the first synthesis). Function, cycle
counts, pins by edge and order, constraints and limits are release 1.3's,
and the floorplan check's utilization waiver is gone. The rebuild also
fixes the tree stage's balance of gated against ungated clock trees, which
set release 1.3's thin setup slack, its port skew and its hold delay cells
(R34's record):

- `flow/outline.tcl` derives the smallest outline at 46% with the core
  margins counted, and `flow/settings.tcl` takes it. The floorplan check
  passes 46% +- 1 point and fails anything else (`make check-fault` shows
  it failing at 44.5% and 47.5%).
- The tree stage delays every early gated tree in front of its gate until
  its registers lie within 0.1 ns of the ungated mean (37 cells on 12
  gates). Hold delay cells fell from 1,688 to 956, setup slack rose from
  +0.027 to +0.095 ns, and `clk` port skew fell from 0.456 to 0.366 ns.
- The electrical stage sizes gates on setup paths that the antenna diodes
  leave failing, and runs until a pass leaves no miss (at most four).
- The hand-built mutants of the verification notes are scripts with make
  targets (`make hand-mutants`), and the documents name no machine path.

`make signoff` in the main checkout at 682f5e8, with the views of both
revisions committed and every stage built from the committed files in this
checkout's build folder (R34's record), ran the own checks of both revisions
and `signoff run --record` on both configurations side by side and ended
in:

    SIGNOFF PASS kwdr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS kwdr_eco: 31 passed; not applicable: levels, faults, record

Its figures are in `runs/signoff.csv`. One `make signoff` in a fresh clone
with an empty build folder (cloned at 0af2727, whose flow equals this
commit's; the committed views were pulled into it at 6707071 and 682f5e8,
before its sign-off steps, and no stage's inputs changed with them) built
both revisions to GDS and views from 04:31 to 07:57, ran the own checks of
both (0 failed) and ended in:

    SIGNOFF PASS kwdr: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS kwdr_eco: 30 passed; not applicable: lock, levels, faults, record

with the same figures, and its `runs/signoff.csv` equals the committed one.
Its views, scan chains and final timing report equal the main checkout's.
`lock` has nothing to compare in a clone without the locked copies beside
it; the main checkout's runs above and below ran it.

At c1995b0, with this checkout's build, `signoff run --release` on both configurations side by side (each
in its own output folder, `-j 4`) ended in:

    SIGNOFF PASS kwdr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS kwdr_eco: 32 passed; not applicable: levels, faults

`lock` passed 3 of 3 on each, `record` 16 of 16 and 17 of 17. Both note that
the kit's extra DRC rules are not run for a release of over 10,000 cells.
CI (`.ci/run` in a clone, with an empty `HOME`) passed at c1995b0 (12
steps passed, 0 failed, 906 s of steps) and at 7275eda, the commit tagged
`v1.4` (12 passed, 0 failed, 744 s); this commit changes only this
paragraph.

| target | specification | base revision (R34) | ECO revision (E9) |
|---|---|---|---|
| sign-off (`signoff/kwdr.toml`, `signoff/kwdr_eco.toml`) | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| die area (locked goal) | at most 5,900,000 um2 | **5,881,312 um2** (release 1.3: 5,949,407) | the same |
| starting utilization of the free area (own check) | 46% +- 1 point | **46.0%**, no waiver (release 1.3: 44.8%, waived) | the same outline |
| power at the sustained workload (goal, both revisions) | at most 131 mW | **129.36 mW** (R33: 128.82) | **129.37 mW** |
| cycles per tile, sustained workload | at most 2,176 | 2,048 | 2,048 |
| bench, coverage, mutants, gate-level simulation | all pass | pass; control mutants 17 of 20 (survivors 96, 99 and 108, verification notes) | pass; the same survivors |
| equivalence, final netlist against synthesis (`equiv`) | proved | pass | pass, against the resynthesized patched RTL |
| final netlist against the RTL (`rtl`) | proved | pass | pass |
| setup and hold on the extracted routes, every corner and mode (`slack`) | met | met, 39 of 39: setup +0.095 ns, hold +0.022 ns | met, 39 of 39: setup +0.095 ns, hold +0.022 ns |
| port registers within 0.5 ns of the mean clock arrival (`clocks`) | 0.5 ns (0.6 in shift) | met: 0.366 ns (slow), 0.261 typical, 0.209 fast (R33: 0.456 slow) | met: 0.366 ns (slow) |
| clock pin slew (`clocks`) | at most 150 ps | 81.1 ps | 81.1 ps |
| slew, capacitance, fanout (`electrical`) | no miss | pass, 19 of 19 | pass, 19 of 19 |
| routing below the locked top layer (`routing`), antennas (`antenna`) | pass | pass | pass |
| global-route overflow, router markers | none | overflow 0, 0 router markers | 0 router markers |
| static IR drop (`ir`, the block's goal) | 3%; the block's share 1.5% | 0.55% on VSS (6.65 mV), 0.17% on VDD | the same |
| DRC and LVS of the GDS | pass | DRC 3 of 3 (3,046 s); LVS 12 of 12 | DRC 3 of 3 (3,141 s); LVS 12 of 12 |
| shapes in the notch or outside the die (own check) | none on any layer | pass, none on any of 35 layers | pass |
| ECO cells added plus moved (goal) | at most 200 | -- | 60 (61 added with one antenna diode, 0 moved); `frozen` passes |
| hand-off views rebuilt equal to the committed ones (`rebuilt`) | equal | 3 of 3 | 3 of 3 |
| hold delay cells of the repair stages | -- | 956 (R33: 1,688) | -- |

Release 1.3 (tag `v1.3`, R33 and E8), release 1.2 (tag `v1.2`, R31 and
E7) and release 1.1 (tag `v1.1`) stay as tagged; their figures are in their
records in `runs/`. For this release we rebuilt R31 and R33 from their
tags, and their sign-off figures (power, slack, clocks, IR drop) came out
equal to their release runs.

## State

The RTL is frozen at fcda638 with two changes since, the removal of the
unread `group_noise_index` registers (387accd, see the specification,
section RTL freeze) and the clock gates for power of release 1.3 (67c9a9c,
specification, section Power). Release 1.4 changes no RTL. The documents
are those of the commit that carries this README.

Closed:

- Specification, interface, design review, integration notes and
  verification notes in `doc/`, the integration notes (outline, pins,
  abstract, power, IR drop, clock insertion, pin antenna areas) and pin
  table from R34's and E9's databases.
- Bit-exact reference model with the ECO revision as an option, and
  generated test cases for both revisions; the testbench and its cases are
  the locked copies.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI, for both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS and hand-off views of both revisions by make, with pinned thread
  counts.
- The outline at 46.0% of the free area (own floorplan check, no waiver),
  die area within the locked goal of 5,900,000 um2 in both configurations.
- Power at most 131 mW on the sustained workload for both revisions.
- Both revisions pass sign-off, `clocks` included, with every scan chain on
  `clk` ending next to the scan pins and starting on an ungated flop.
- No shape of the block lies outside its die rectangle or in the notch
  (`make outline-check`, own check, on both revisions' GDS).
- The ECO revision by make on R34's database (the clock tree, SRAMs and
  every base cell in place), with `frozen`, `rtl` and the 200-cell goal
  passing; the pending list is empty.
- The LEF and Liberty views of both revisions are committed and rebuilt
  equal; the abstract carries the L and each pin's antenna areas.
- IR drop: R31's 0.95% on `VDD` lay on a Metal1 rail without via stacks
  east of x = 2,150 um along output buffer 0's halo edge, which R31's
  ungated capture registers loaded (R34's record, section IR drop of R31
  and R33).

Open, waived or not met:

- The grid script leaves a row rail that runs along an SRAM halo edge
  without via stacks over the macro's width (R31's worst point). R34 draws
  little current there (0.53 mV), but the weakness is not fixed.
- The flow's port-register balance measures each port register against the
  port registers' own mean, while sign-off measures it against the mean of
  all registers of its clock. R34 passes (0.366 ns against 0.5), but the
  flow would not see a miss that only sign-off's reference shows.
- R34's worst `VSS` drop rose from 0.40% to 0.55% and moved to the west
  edge (3.3, 1,198 um); not analysed.
- Design review PR-2 (scan does not observe the gates' enables; `test_mode`
  opens every gate) and PR-3 (a mutated enable changes no output) stay open
  as known limitations. Scan-shift power, with every gate open, was not
  measured.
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
