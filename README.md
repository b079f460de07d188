# Kampenwand-WDR

Kampenwand-WDR is the wide-dynamic-range local tone-mapping engine of a
130 nm camera ISP. It takes 64x64 tiles of 16-bit linear luma on a 64-bit
AXI4-Stream, smooths their log2 luma with an edge-aware recursive filter in
four passes (eight filter lanes, 8x8 crossbars, eight tile banks), compresses
the base by a 33-knot curve, puts the detail back and sends one 16-bit gain
per interior pixel on a 32-bit AXI4-Stream. It is one flat block (`kwdr`) on
IHP SG13G2 at 118 MHz, with 16 SRAM macros in an L-shaped outline.

![Placed block, run R12](runs/layout.png)

## Targets and results

Figures from the runs in [runs/](runs/runs.rst), at the commits named there.

| target | specification | measured | run, commit |
|---|---|---|---|
| cycles per tile, sustained workload | at most 2,176 | 2,048 | bench `test=workload`, 6debd35 and fcda638 |
| bench runs | all pass | 11 of 11 | `signoff --only design,bench`, fcda638 |
| line and branch coverage | at least 90% | 99.7% and 99.0% | `signoff --only coverage`, fcda638 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants`, fcda638 |
| clock-domain crossings | listed and structured | pass | `signoff --only crossings` on R2's netlist, d822879 |
| cells (planned size) | 64,000 (lock) | 58,309 with scan flops, without buffers and ties | R7, 7f47e97 |
| sign-off's size check | at most 1.5 times the planned cells | pass (its count `synth_cells` 121,640, buffers and ties included) | `signoff --only size`, b9ac30c |
| starting utilization of the free area | 46% | 46.0% | R7; R12 |
| placed setup slack, slow corner, ideal clocks | within 5% of 8.474 ns (-0.42 ns) | +0.013 ns | R12, 42db5d3 |
| slew, capacitance and fanout at placement | no miss | one SRAM address pin at 0.67 of 0.60 ns | R12 |
| global-route overflow | none | 2 gcells, both of zero capacity at a macro edge | R12 |
| constraints and taps on the placed design | `signoff --early` passes | pass | R12, 20f7768 |
| setup and hold after the clock trees, both corners | met | met (placement parasitics) | R13 |
| drain-path clock leaves with a free sink (DR-6) | at most 7 sinks, a free one near each gain-select register | pass | R13 |
| SRAM clock lead over its capture registers, slow | about 0.4 ns | 0.37 to 0.62 ns | R13 |
| detailed routing | no marker | 0 router markers after 25 iterations; sign-off's routing check passes | R13, R14 |
| antennas | none | 375 nets (the repair stage repairs them; not run yet) | R13, R14 |
| setup and hold on the extracted routes | met | setup -2.984 ns, hold -1.148 ns slow and -0.927 ns fast (routed database before repair) | R14 |
| fill, final database, GDS, hand-off views | built | not built | |
| sign-off (`signoff run signoff/kwdr.toml`) | SIGNOFF PASS | not run in full; 10 of its layout and timing checks on the routed database: 5 pass, 5 fail | R14 |
| CI (`make ci`, the test command) | pass | passed at e2ba3f0 (821 s); the flow steps it runs changed since | |

## State

The RTL is frozen at fcda638 (see the specification, section RTL freeze).
The figures above come from the runs named in each row, on the flow of
the commits named there; the documents are those of the commit that
carries this README.

Closed:

- Specification, interface, design review (four rounds) and integration
  notes in `doc/`, and the verification notes.
- Bit-exact reference model and generated test cases.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with its floorplan check (now also counting every SRAM supply
  pin's grid vias). Placed timing meets the slow corner.
- The floorplan routes globally: the output buffers now stand upright in one
  stack with a drain column beside them (R11), and channel B has the larger
  share of the west leg (R12). Global-route overflow fell from 4,424 (R9) to
  2 gcells at macro edges.
- Scan stitching, clock trees with hold repair, and the own checks with their
  failing demonstrations; the clock trees meet setup and hold at both corners
  on placement parasitics (R13).

Open:

- Timing after routing: the block routes in detail with no marker (R13),
  but on the extracted routes setup misses by 2.98 ns and hold by 1.15 ns
  (R14). The worst paths have nets, clock-tree nets among them, far heavier
  than their estimates: a leaf buffer takes 1.3 ns, an SRAM clock that led
  its capture registers by 0.4 ns after the trees now trails its address
  registers by 1 ns. The cause (detours in detailed routing, or the trees'
  nets routed around the SRAMs) is not found yet.
- Antennas (375 nets), the grid's supply connections of late cells (finish
  stage), electrical misses and the port-register clock spread are listed in
  R14; the repair stage, fill, final database, GDS and hand-off views have
  not run.
- No full sign-off run, so no `signoff/pending`, `runs/signoff.csv` or
  IR-drop figure yet. The design is not signed off.
- `make signoff` exists (clean checkout to GDS, then sign-off and the own
  checks) but has not run to its end.
- The ECO revision (dark-halo suppression) is not started.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make global-route congestion` | global routing and the congestion map by region |
| `make stitch cts route post-route finish gds handoff` | the back end after placement: scan chains, clock trees, routing, repair on the extracted routes, fill and final database, GDS, hand-off views (not yet run to the end) |
| `make signoff` | everything from the committed files to GDS and hand-off views, the own checks, then `signoff run signoff/kwdr.toml` |
| `make power-sources` | checks that `signoff/kwdr_power.toml` (IR-drop feed points, generated by `scripts/power_sources.tcl`) matches the floorplan |
| `make own-checks`, `make own-faults` | scan shift, four-state reset, clock-leaf and clock report, and their failing demonstrations |
| `make lint` | Verilator lint of the RTL |

`build/` holds every result and can be deleted; make rebuilds it from the
committed files. `.ci/run` installs what CI needs and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/`, `tests/` | reference model, case generator, generated cases, own checks and their faults |
| `flow/` | constraints by mode and the Tcl flow by stage |
| `scripts/` | floorplan check, pictures, stamps |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration, verification |
| `runs/` | run table and records |
