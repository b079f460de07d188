# Kampenwand-WDR

Kampenwand-WDR is the wide-dynamic-range local tone-mapping engine of a
130 nm camera ISP. It takes 64x64 tiles of 16-bit linear luma on a 64-bit
AXI4-Stream, smooths their log2 luma with an edge-aware recursive filter in
four passes (eight filter lanes, 8x8 crossbars, eight tile banks), compresses
the base by a 33-knot curve, puts the detail back and sends one 16-bit gain
per interior pixel on a 32-bit AXI4-Stream. It is one flat block (`kwdr`) on
IHP SG13G2 at 118 MHz, with 16 SRAM macros in an L-shaped outline.

![Placed block](runs/layout.png)

## Targets and results

Figures from the runs in [runs/](runs/runs.rst), at the commits named there.

| target | specification | measured | run |
|---|---|---|---|
| cycles per tile, sustained workload | at most 2,176 | 2,048 | bench `test=workload`, commit 51296d8 |
| bench runs | all pass | 11 of 11 | `signoff --only design,bench`, 51296d8 |
| line and branch coverage | at least 90% | 99.7% and 99.1% | `signoff --only coverage`, b33b4b5 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `signoff --only mutants`, 51296d8 |
| cells (planned size) | 64,000 (lock) | 49,110 with scan flops | R1, b339b58 |
| starting utilization of the free area | 46% | 45.8% | R1 |
| placed setup slack at the slow corner | within about 5% of 8.474 ns (-0.42 ns) | -10.0 ns (no repair), -3.1 ns (repaired) | R2, R3 |
| global-route overflow | none | 11,278, almost all in the drain channels | R2 |
| sign-off (`signoff run signoff/kwdr.toml`) | SIGNOFF PASS | not run yet | |

## State

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Bit-exact reference model and generated test cases.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with its floorplan check.

Open:

- Placed timing misses the 5% target; structural fixes in the drain knot
  select, the drain stall enable, the idle path and the filter's control
  fan-out are in progress.
- The output region overflows at global route (DR-8), so its placement is
  being redesigned.
- Scan stitching, clock trees, routing, GDS, the full sign-off run and the
  ECO revision are not done. The design is not signed off.

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its failing demonstration, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make global-route congestion` | global routing and the congestion map by region |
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
