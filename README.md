# Kampenwand-WDR

Kampenwand-WDR is the wide-dynamic-range local tone-mapping engine of a
130 nm camera ISP. It takes 64x64 tiles of 16-bit linear luma on a 64-bit
AXI4-Stream, smooths their log2 luma with an edge-aware recursive filter in
four passes (eight filter lanes, 8x8 crossbars, eight tile banks), compresses
the base by a 33-knot curve, puts the detail back and sends one 16-bit gain
per interior pixel on a 32-bit AXI4-Stream. It is one flat block (`kwdr`) on
IHP SG13G2 at 118 MHz, with 16 SRAM macros in an L-shaped outline.

![Placed block, run R9](runs/layout.png)

## Targets and results

Figures from the runs in [runs/](runs/runs.rst), at the commits named there.

| target | specification | measured | run, commit |
|---|---|---|---|
| cycles per tile, sustained workload | at most 2,176 | 2,048 | bench `test=workload`, 6debd35 and fcda638 |
| bench runs | all pass | 11 of 11 | `signoff --only design,bench`, fcda638 |
| line and branch coverage | at least 90% | 99.7% and 99.0% | `signoff --only coverage`, fcda638 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants`, fcda638 |
| clock-domain crossings | listed and structured | pass | `signoff --only crossings` on R2's netlist, d822879 |
| cells (planned size) | 64,000 (lock) | 58,309 with scan flops | R7, 7f47e97 |
| starting utilization of the free area | 46% | 46.0% | R7 |
| placed setup slack, slow corner, ideal clocks | within 5% of 8.474 ns (-0.42 ns) | +0.040 ns | R9, e95767c |
| slew, capacitance and fanout at placement | no miss | no miss | R9 |
| global-route overflow | none | 4,424 | R9 |
| own checks: scan shift, four-state reset, clock leaves, clock report | pass | pass on R5's trees; four-state reset on 39800ec | R5, 078e12c |
| CI (`make ci` from a clean clone, empty HOME) | pass | 7 passed, 0 failed | 0e42b4a |
| sign-off (`signoff run signoff/kwdr.toml`) | SIGNOFF PASS | not run | |

## State

Closed:

- Specification, interface, design review (four rounds) and integration
  notes in `doc/`, and the verification notes.
- Bit-exact reference model and generated test cases.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with its floorplan check. Placed timing meets the slow corner.
- Back-end scripts for scan stitching, clock trees, routing, fill and GDS,
  and the own checks with their failing demonstrations.

Open:

- The placement does not route yet: global routing still overflows by 4,424
  (R9), mostly vertically over the turned output buffers, in drain channel 1
  and in the spine (design review DR-8, FR-2). The shared knot and noise
  lookup (FR-1) is built and placed in the strip, which cut the overflow by
  more than half.
- No routed database exists, so there is no GDS, extraction, full sign-off
  run, IR-drop figure or hand-off view yet. The design is not signed off, and
  `signoff/pending` is not written yet because no full run has been made.
- The ECO revision (dark-halo suppression) is not started.
- The RTL is not frozen.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its failing demonstration, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make global-route congestion` | global routing and the congestion map by region |
| `make stitch cts route finish gds` | the back end after placement (not yet run to the end) |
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
