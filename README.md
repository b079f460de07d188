# Kampenwand-WDR

Kampenwand-WDR is the wide-dynamic-range local tone-mapping engine of a
130 nm camera ISP. It takes 64x64 tiles of 16-bit linear luma on a 64-bit
AXI4-Stream, smooths their log2 luma with an edge-aware recursive filter in
four passes (eight filter lanes, 8x8 crossbars, eight tile banks), compresses
the base by a 33-knot curve, puts the detail back and sends one 16-bit gain
per interior pixel on a 32-bit AXI4-Stream. It is one flat block (`kwdr`) on
IHP SG13G2 at 118 MHz, with 16 SRAM macros in an L-shaped outline.

![Routed block, run R17](runs/layout.png)

## Targets and results

Figures from the runs in [runs/](runs/runs.rst), at the commits named there.

| target | specification | measured | run, commit |
|---|---|---|---|
| cycles per tile, sustained workload | at most 2,176 | 2,048 | bench `test=workload`, 6debd35 and fcda638 |
| bench runs | all pass | 11 of 11; sign-off's bench check 15 of 15 items in R18 | `signoff --only design,bench`, fcda638; R18 |
| line and branch coverage | at least 90% | 99.7% and 99.0%; the check passes again in R18 | `signoff --only coverage`, fcda638; R18 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; the check passes again in R18 | `signoff --only mutants`, fcda638; R18 |
| clock-domain crossings | listed and structured | pass | `signoff --only crossings` on R2's netlist, d822879 |
| cells (planned size) | 64,000 (lock) | 58,309 with scan flops, without buffers and ties | R7, 7f47e97 |
| sign-off's size check | at most 1.5 times the planned cells | pass (its count `synth_cells` 121,640, buffers and ties included) | `signoff --only size`, b9ac30c |
| starting utilization of the free area | 46% | 46.0% | R7; R12 |
| placed setup slack, slow corner, ideal clocks | within 5% of 8.474 ns (-0.42 ns) | +0.013 ns | R12, 42db5d3 |
| slew, capacitance and fanout at placement | no miss | one SRAM address pin at 0.67 of 0.60 ns | R12 |
| global-route overflow | none | 2 gcells, both of zero capacity at a macro edge | R12 |
| constraints and taps on the placed design | `signoff --early` passes | pass | R12, 20f7768 |
| setup and hold after the clock trees, both corners | met | met (placement parasitics) | R13; R17 |
| drain-path clock leaves with a free sink (DR-6) | at most 7 sinks, a free one near each gain-select register | pass on the trees and on the final database | R13; R17 |
| SRAM clock lead over its capture registers, slow | about 0.4 ns | 0.405 to 0.484 ns after the trees | R17 |
| detailed routing | no marker | 0 router markers; sign-off's routing check passes | R17, R18 |
| antennas | none | 24 nets over the ratio (the antenna stage had cleared all 339; the repair stage's reroute broke these) | R17, R18 |
| setup on the extracted routes, slow | met | -2.501 ns at 114 endpoints after the repair stage (-0.445 ns at 7 before it) | R17, R18 |
| hold on the extracted routes | met | -0.006 ns at 3 endpoints, fast corner (slow met) | R17, R18 |
| port-register clock spread (sign-off's clocks check) | within 0.5 ns of the mean | pass | R18 |
| slew, capacitance, fanout (sign-off's electrical check) | no miss | fails: 99 slew and 18 capacitance misses at the slow corner (the worst capacitance on a fanout buffer of the repair stage), two clock leaves with 9 and 10 sinks | R18 |
| static IR drop | 3% (the block's goal 1.5%) | 0.75% on VSS, 0.14% on VDD | R18 |
| fill, final database, GDS | built | built by `make gds` | R17 |
| DRC and LVS of the GDS (sign-off) | pass | pass: no marker in the kit's decks, LVS 12 of 12 | R18 |
| sign-off (`signoff run signoff/kwdr.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; antenna, electrical and slack fail (listed in `signoff/pending`) | R18, 9c82f99 |
| CI (`make ci`, the test command) | pass | passed at 1349b43 (594 s); scan stitching and the shift tests were added since (b8e503f) and have not run in CI yet | |

## State

The RTL is frozen at fcda638 (see the specification, section RTL freeze).
The figures above come from the runs named in each row, on the flow of
the commits named there; the documents are those of the commit that
carries this README. The last full sign-off run is R18, on the final
database of R17 (flow of 9c82f99); the flow has changed since (below).

Closed:

- Specification, interface, design review (four rounds) and integration
  notes in `doc/`, and the verification notes.
- Bit-exact reference model and generated test cases.
- Full RTL at eight lanes with all 16 macros, and the self-checking testbench
  with coverage and mutants in CI.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with its floorplan check (also counting every SRAM supply pin's
  grid vias). Placed timing meets the slow corner.
- The floorplan routes globally (R12) and in detail with no router marker
  (R13, R17).
- Scan stitching (CI now stitches and shifts through all eight chains),
  clock trees, antenna repair, repair on the extracted routes, fill, final
  database and GDS, all by make (R17).
- A full sign-off run in both modes (R18): 26 checks pass, DRC, LVS, IR drop,
  gate-level simulation on the final netlist and equivalence among them;
  its misses are in `signoff/pending`, its figures in `runs/signoff.csv`.

Open:

- The design is not signed off. R18 fails antenna (24 nets), electrical
  (slew, capacitance, two clock leaves over the fanout limit) and slack
  (setup -2.501 ns at 114 endpoints, hold -0.006 ns at 3).
  The first three come from the repair stage on the extracted routes:
  before it, sign-off read setup -0.445 ns at 7 endpoints and 9 slew misses
  on one net (R17). The stage's fixes (no fanout repair there, at most
  150 um for a moved register, full leaves taken no more, antenna rounds
  after its reroute) are committed; R19 tried the first two.
- The clock trees still have slow nets inside: the roots of lanes 1 and 5's
  gated trees and the `clk` port's net reach 0.8 to 1.4 ns of slew at the
  slow corner on the global routes (R17). They pass sign-off's clock checks
  but spread the lanes' clock arrivals.
- The hand-off views are built (`make handoff`) but not committed, so
  sign-off's `rebuilt` check has nothing to compare.
- The ECO revision (dark-halo suppression, FR-6, FR-7) is not started.
- `make signoff` has not run from a clean checkout to its end in one go;
  its stages have run one by one (R17, R18).

## Use

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its two failing demonstrations, `signoff run --early` on the placed database, scan stitching and the shift test through every chain with its failing demonstration |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make global-route congestion` | global routing and the congestion map by region |
| `make stitch cts route antennas post-route finish gds handoff` | the back end after placement: scan chains, clock trees, routing, antenna repair, repair on the extracted routes, fill and final database, GDS, hand-off views |
| `make image-final` | the routed block's picture (`runs/layout.png`) |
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
