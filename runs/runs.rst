====
Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% derates and the SDC's uncertainty; clocks are ideal before the
clock tree. Overflow is the global router's count of overflowed gcell
edges. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area mm2
     - record
   * - R1
     - b339b58
     - synthesis with scan flops
     - 
     - 
     - 
     - 
     - 
     - 0.816
     - `R1 <r01_first_synthesis.rst>`_
   * - R2
     - b339b58
     - placement, global route
     - -10.005
     - -2,756.5
     - not run
     - 11,278
     - not run
     - 1.21 placed
     - `R2 <r02_first_placement.rst>`_
   * - R3
     - b339b58
     - R2 plus repair_timing, 200 passes
     - -3.142
     - -1,041.4
     - not run
     - not run
     - not run
     - 
     - `R3 <r03_placement_repair.rst>`_
   * - R4
     - 7199132
     - placement with timing repair
     - -0.465
     - -5.141
     - not run
     - not finished
     - not run
     - 
     - `R4 <r04_placement_timing_repair.rst>`_
   * - R5
     - 078e12c
     - scan stitching, clock trees (on a placement of 8074322)
     - -0.642
     - -4.75
     - met
     - not run
     - not run
     - 
     - `R5 <r05_first_clock_tree.rst>`_
   * - R6
     - dadd57e
     - placement, global route (four runs, R6d committed)
     - +0.005
     - 0
     - not run
     - 12,193
     - not run
     - 
     - `R6 <r06_output_region.rst>`_
   * - R7
     - 7f47e97
     - placement, global route
     - +0.003
     - 0
     - not run
     - 10,392
     - not run
     - 1.023 synthesized
     - `R7 <r07_repair_wire_limit.rst>`_
   * - R8
     - fcda638
     - placement, global route
     - +0.017
     - 0
     - not run
     - 11,377
     - not run
     - 
     - `R8 <r08_shared_lookup.rst>`_
   * - R9
     - e95767c
     - placement, global route
     - +0.040
     - 0
     - not run
     - 4,424
     - not run
     - 
     - `R9 <r09_lookup_in_strip.rst>`_
   * - R10
     - trial on e95767c
     - placement, global route (not kept)
     - +0.020
     - 0
     - not run
     - 5,624
     - not run
     - 
     - `R10 <r10_write_band.rst>`_
   * - R11
     - 6a2dee2
     - placement, global route (output buffers in one upright stack)
     - +0.011
     - 0
     - not run
     - 3,809
     - not run
     - 
     - `R11 <r11_upright_stack.rst>`_
   * - R12
     - 42db5d3
     - placement, global route
     - +0.013
     - 0
     - not run
     - 2
     - not run
     - 
     - `R12 <r12_channel_share.rst>`_
   * - R13
     - 42db5d3 (trees), a66349f (route stage)
     - scan chains, clock trees, detailed route
     - met after the trees (placement parasitics)
     - 0
     - met
     - 9 in the route stage
     - 0 router markers; 375 antenna nets
     - 
     - `R13 <r13_clock_trees_and_route.rst>`_
   * - R14
     - 3fffecd (R13's routed database)
     - sign-off's layout and timing checks on the routed database
     - -2.984 (extracted)
     - -576.7
     - -1.148 slow, -0.927 fast
     - 
     - routing check passes; 375 antenna nets
     - 1.265 cell area
     - `R14 <r14_routed_checks.rst>`_
   * - R15
     - 0e811aa (R13's routed database)
     - repair stage: antenna rounds, then crashed in the hold repair
     - 
     - 
     - 
     - 
     - antenna nets 375, 20, 3 before each round
     - 
     - `R15 <r15_repair_stage_crash.rst>`_
   * - R16
     - 176db8a
     - scan chains, clock trees, route stage to detailed routing (stopped)
     - -0.332 (final global route)
     - -5.272
     - -1.256 slow, -1.036 fast (global route)
     - 3
     - not run
     - 
     - `R16 <r16_tree_faults.rst>`_
   * - R17
     - 8c4e45e (trees, route), c92f26c (antennas), 9c82f99 (repair)
     - clock trees, route, antennas, repair on the extracted routes, fill, GDS
     - -2.501 (extracted, after the repair); -0.445 before it
     - -122.4
     - -0.006 fast, met slow (after the repair)
     - 5 in the route stage
     - 0 router markers; antenna nets 339, 12, 2, 0 in the antenna stage, 24 after the repair
     - 
     - `R17 <r17_centred_trees.rst>`_
   * - R18
     - 9c82f99 (R17's final database)
     - full sign-off run, both modes
     - -2.501
     - -122.4
     - -0.006 fast
     - 
     - DRC and LVS pass; 24 antenna nets
     - 1.282 cell area
     - `R18 <r18_first_full_signoff.rst>`_
   * - R19
     - 86d64ed (trial, 4 threads)
     - repair stage without its fanout repair, on R17's antenna-stage database
     - met (extracted)
     - 0
     - -0.494 slow, -0.347 fast (scan shift)
     - 
     - 0 router markers; 15 antenna nets
     - 
     - `R19 <r19_repair_stage_trial.rst>`_
   * - R20
     - 5b3fffc (trials, 5 threads)
     - clock trees on one stitch database, 100 and 250 um between trunk buffers
     - met after the trees (placement parasitics)
     - 0
     - met
     - not run
     - not run
     - 
     - `R20 <r20_tree_trials.rst>`_
   * - R21
     - 5b3fffc (trial, 4 threads)
     - repair stage with hold delay cells, on R17's antenna-stage database
     - met (extracted)
     - 0
     - -0.011 fast, met slow
     - 
     - 0 router markers; 0 antenna nets
     - 
     - `R21 <r21_repair_stage_delay_cells.rst>`_
   * - R22
     - d5c2c1f, ``flow/post_route.tcl`` of 943416f
     - clean build by make: synthesis to the repair stage, which stopped in its antenna round (DRT-0352)
     - -0.695 (extracted, before the repair stage)
     - -1.964
     - -1.405 slow, -1.048 fast (before the repair stage)
     - 9 in the route stage
     - 0 router markers; antenna nets 344, 9, 1, 0 in the antenna stage, 31 after the repair stage's reroute
     - 
     - `R22 <r22_clean_build.rst>`_
   * - R23
     - ac4e8db (trial, 3 threads)
     - clock trees on R22's stitch database with the dummy loads moved, first global route
     - met after the trees (placement parasitics)
     - 0
     - met
     - not repaired
     - not run
     - 
     - `R23 <r23_dummy_loads.rst>`_
   * - E1
     - 0d5241c (4 threads)
     - ECO to GDS on R17's final database
     - -1.882
     - -52.2
     - met
     - 
     - 0 router markers; 0 antenna nets
     - 1.283 cell area
     - `E1 <e01_eco_development.rst>`_
   * - R24
     - c763785 (to the route stage), 634b976 (repair stage on); sign-off at b8d9516
     - clean build by make to GDS and views of both revisions; full sign-off run (SIGNOFF FAIL: clocks; electrical open)
     - +0.059 (sign-off); -0.646 before the repair stage
     - 0
     - +0.020 fast (sign-off)
     - 7 in the route stage
     - DRC and LVS pass; 0 router markers; antenna nets 374, 14, 1, 0 in the antenna stage after the repair stage
     - 1.266 cell area
     - `R24 <r24_clean_build.rst>`_
   * - E2
     - 67b0573 (4 threads), on R24's final database; sign-off at 74d2803 (b8d9516 with 6d9d68e)
     - ECO to GDS and views; full sign-off run (SIGNOFF FAIL: rtl, clocks; electrical open)
     - +0.061 (sign-off)
     - 0
     - +0.020 fast (sign-off)
     - 
     - DRC and LVS pass; 0 router markers; 0 antenna nets
     - 1.266 cell area
     - `E2 <e02_eco_on_clean_base.rst>`_
   * - R25
     - c2c606c, route stage at 0b991cb after three stops
     - clean build by make to GDS and views of both revisions; sign-off's slack, clocks and electrical only (electrical passes; slack and clocks fail)
     - met (sign-off); -0.316 before the repair stage
     - 0
     - -0.011 fast (sign-off)
     - 0 in the route stage
     - 0 router markers; antenna nets 367, 6, 1, 0; notch clear; DRC and LVS not run
     - 1.266 cell area
     - `R25 <r25_clean_build.rst>`_
   * - E3
     - R25's checkout (bfd12b8 in it), 4 threads, on R25's final database
     - ECO to GDS and views; no sign-off run
     - met (the stage's extraction)
     - 0
     - met (the stage's extraction)
     - 
     - 0 router markers; 0 antenna nets; 80 cells added, 15 of them hold delay cells
     - 1.266 cell area
     - `E3 <e03_eco_on_r25.rst>`_
   * - R26
     - 466d4dd, from R25's routed database
     - repair stage in two passes, antennas, final database, GDS and views; full sign-off: 28 checks pass, clocks open (two registers), rebuilt fails against R25's committed views
     - met (sign-off)
     - 0
     - met (sign-off)
     - 
     - 0 router markers; antenna nets 365, 7, 0
     - 1.266 cell area
     - `R26 <r26_repair_passes.rst>`_
   * - R27
     - 87e4193 (built from a second checkout, d92f908), from the tree stage on R26's scan database
     - clock trunks on TopMetal1 and registers off trunk nets; tree stage to GDS and views, full sign-off
     - +0.364 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 router markers; antenna nets 360, 3, 0
     - 1.255 cell area
     - `R27 <r27_clock_layers.rst>`_

   * - R28
     - 4e8d478, clean build from an empty folder
     - synthesis to views; full sign-off of the base revision: 28 pass, electrical fails, clocks open
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 router markers; 0 antenna nets after three rounds; clocks open (write_address[5] +0.988 ns), electrical 2 small misses
     - 
     - `R28 <r28_clean_build.rst>`_
   * - R29
     - d1dd978 (empty build folder), electrical stage a27c96c; make signoff at ff5a4fd
     - synthesis to views with the repair stage's 10% electrical margin and the electrical ECO stage; make signoff of both revisions: SIGNOFF OPEN, 29 pass, clocks open
     - +0.239 (sign-off)
     - 0
     - +0.016 (sign-off)
     - 0
     - DRC and LVS pass; 0 router markers; 0 antenna nets after two rounds; electrical passes; clocks open (write_address[5] +1.033 ns)
     - 1.266 cell area
     - `R29 <r29_release_build.rst>`_
   * - E5
     - d749b41 (4 threads), on R29's final database; sign-off at ff5a4fd
     - ECO to GDS and views; full sign-off: SIGNOFF OPEN, 29 pass, rtl and clocks open
     - +0.243 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 
     - DRC and LVS pass; 0 router markers; 0 antenna nets; 64 cells added, 0 moved; frozen passes
     - 1.267 cell area
     - `E5 <e05_eco_on_r29.rst>`_
   * - R30
     - c740300 (stitch to views, on R29's synthesis and placement); sign-off at ba85861; fresh-clone make signoff at 31196f7
     - scan chains end next to their scan_out pins; stitch to views; sign-off: SIGNOFF PASS, 30 pass
     - +0.016 (sign-off)
     - 0
     - +0.017 (sign-off)
     - 0
     - DRC and LVS pass; 0 router markers; 0 antenna nets after two rounds; clocks pass (port skew 0.301 ns slow)
     - 1.264 cell area
     - `R30 <r30_scan_chain_ends.rst>`_
   * - E6
     - ba85861 (4 threads), on R30's final database; sign-off at de8d577
     - ECO to GDS and views; sign-off: SIGNOFF OPEN, 30 pass, rtl open (tool row)
     - +0.018 (sign-off)
     - 0
     - +0.017 (sign-off)
     - 
     - DRC and LVS pass; 0 router markers; 0 antenna nets; 64 cells added, 0 moved; frozen passes
     - 1.265 cell area
     - `E6 <e06_eco_on_r30.rst>`_
   * - E7a, E7b, E7c
     - a5f023a, on E6 (copy of the release 1.1 build)
     - the ECO revision's rtl check with its inputs swapped, the two syntheses' registers compared, a [[retimed]] trial
     - 
     - 
     - 
     - 
     - rtl fails with the same points list in every ECO-netlist run; the base passes with the patched synthesis
     - 
     - `E7a <e07a_rtl_input_swap.rst>`_, `E7b <e07b_eco_synthesis_registers.rst>`_, `E7c <e07c_retimed_trial.rst>`_
   * - R31
     - 3aa1657 (floorplan to views), electrical stage 98a9005; sign-off at 36ceafa; fresh-clone make signoff at 36ceafa
     - core inset from the die's edges; sign-off: SIGNOFF PASS, 30 pass
     - +0.222 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0 (first try with a shorter input channel: 103, stopped)
     - DRC and LVS pass; 0 router markers; no shape outside the die; clocks pass (port skew 0.208 ns slow)
     - 1.265 cell area
     - `R31 <r31_core_margins.rst>`_
   * - E7
     - 98a9005 (4 threads), on R31's final database; sign-off at 36ceafa
     - ECO with the electrical stage to GDS and views; sign-off: SIGNOFF OPEN, 30 pass, rtl open (tool row)
     - +0.214 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 
     - DRC and LVS pass; 0 router markers; 64 cells added (68 with diodes), 0 moved; frozen passes
     - 1.266 cell area
     - `E7 <e07_eco_on_r31.rst>`_
   * - R32a
     - 3cb77da (synthesis to views)
     - power gates, buf_4 leaves, inv_4 dummy loads; read lead on leaves
     - -0.140 (flow, bank 7 reads)
     - -1.789
     - met
     - 0
     - power 129.06 mW (sign-off power check alone); 1,845 hold delay cells
     - 1.242 cell area
     - `R32 <r32_power_gates.rst>`_
   * - R32
     - 4873105 (tree to views), views at ccb1c08
     - read lead in front of the capture gates; sign-off: SIGNOFF FAIL, 28 pass, clocks and electrical fail
     - +0.048 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - power 128.81 mW; DRC and LVS pass; port skew 0.665 ns (chain 1 starts on a capture register); 2 SRAM pins over slew
     - 1.242 cell area
     - `R32 <r32_power_gates.rst>`_
   * - R33
     - 22a5836 (stitch to views), views at b5bee75; fresh-clone make signoff at fef2d74
     - chains start on ungated flops, electrical stage twice; sign-off: SIGNOFF PASS, 29 pass (lock N/A in the clone)
     - +0.027 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - power 128.82 mW; DRC and LVS pass; port skew 0.456 ns; starting utilization 44.8% WAIVED
     - 1.243 cell area
     - `R32 <r32_power_gates.rst>`_
   * - E8
     - 22a5836 (4 threads), on R33's final database; views at 379e5da; fresh-clone make signoff at fef2d74
     - ECO to GDS and views; sign-off: SIGNOFF PASS, 30 pass, rtl passes
     - +0.027 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 
     - power 128.83 mW; DRC and LVS pass; 0 router markers; 60 cells added, 0 moved; frozen passes
     - 1.243 cell area
     - `E8 <e08_eco_on_r33.rst>`_
   * - R34
     - aa42fbf (synthesis to route), electrical stage 0af2727; views at 6707071; make signoff in the main checkout at 682f5e8; fresh-clone make signoff from 0af2727 (views pulled at 682f5e8)
     - outline at 46% of the free area, gated trees balanced at the tree stage, electrical stage sizes for setup and runs to three passes; sign-off: SIGNOFF PASS, 30 pass
     - +0.095 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - power 129.36 mW; DRC and LVS pass; port skew 0.366 ns; starting utilization 46.0%; hold delay cells 956
     - 1.235 cell area
     - `R34 <r34_area_recovery.rst>`_
   * - E9
     - 0af2727 (4 threads), on R34's final database; views at 682f5e8; make signoff in the main checkout at 682f5e8; fresh-clone make signoff from 0af2727 (views pulled at 682f5e8)
     - ECO to GDS and views; sign-off: SIGNOFF PASS, 31 pass, rtl passes
     - +0.095 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 
     - power 129.37 mW; DRC and LVS pass; 0 router markers; 61 cells added, 0 moved; frozen passes
     - 1.235 cell area
     - `E9 <e09_eco_on_r34.rst>`_
   * - R35
     - 40b5745
     - outline derived from the floorplan's free area (2,908.80 x 1,942.92 um, 46.0%); placement, trees, route stage's first global route; stopped there
     - +0.027 (placement)
     - 0
     - 
     - 2,755 (over bank 7 and the east input buffers)
     - not run
     - 
     - `R35 <r35_derived_outline.rst>`_
   * - R36
     - 3acc51a to 9a1cef7
     - R35's outline with the east input column at the notch line; final database, GDS and hand-off views; partial sign-off (slack, antenna, routing pass; electrical and clocks fail)
     - +0.077 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0 router markers; DRC not run
     - 
     - `R36 <r36_input_column.rst>`_
   * - R37
     - e1527f1 (repair stage on; R36's databases up to the route stage); views at d940c72; make signoff-base at d940c72
     - R36's layout with the port registers balanced against the mean of all registers and late branches lifted after routing; sign-off: SIGNOFF PASS, 30 pass
     - +0.164 (sign-off)
     - 0
     - +0.009 (sign-off)
     - 0
     - power 127.68 mW; DRC and LVS pass; port skew 0.346 ns; starting utilization 45.8%
     - 1.228 cell area
     - `R37 <r37_port_branches.rst>`_
   * - E10
     - e1527f1 (4 threads), on R37's final database; views at 97e28df; make eco-signoff at b205cda
     - ECO to GDS and views; sign-off: SIGNOFF PASS, 31 pass
     - +0.159 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 
     - power 127.68 mW; DRC and LVS pass; 0 router markers; 60 cells added, 0 moved; frozen passes
     - 1.229 cell area
     - `E10 <e10_eco_on_r37.rst>`_
   * - R38
     - fff026a (build folder started empty; 12 threads for routing, 8 for the rest); views at 3693d3c; make signoff-base at 3693d3c; make signoff at 81dbc21 in a fresh clone (same netlist and DEF)
     - R37's design with antenna diodes at the SRAM pins (slots in line with the inputs, beside the gates that outputs drive) and buffers at SRAM inputs near the limit; sign-off: SIGNOFF PASS, 30 pass; make strict-antennas passes
     - +0.193 (sign-off)
     - 0
     - +0.002 (sign-off)
     - 0
     - power 128.11 mW; DRC and LVS pass; port skew 0.360 ns; strict antenna check: 2 gates at 200.4, none in an SRAM
     - 1.237 cell area
     - `R38 <r38_sram_pin_diodes.rst>`_
   * - E11
     - fff026a (4 threads), on R38's final database; views at d31240c; make eco-signoff at d31240c and 81dbc21; make signoff at 81dbc21 in a fresh clone (same netlist and DEF)
     - ECO to GDS and views; sign-off: SIGNOFF PASS, 31 pass; make eco-cones failed at d31240c (59 cones differ by the ECO's 48 delay cells alone) and passes at 81dbc21, which sees through delay cells
     - +0.184 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 
     - power 128.14 mW; DRC and LVS pass; 108 cells added, 0 moved; frozen passes; strict antenna check passes
     - 1.238 cell area
     - `E11 <e11_eco_on_r38.rst>`_

Pictures
========

``runs/layout.png`` and ``runs/layout_routing.png`` show R38's final
database; ``make image-final`` draws them from ``build/kwdr/final.def``. The
first shows the macros by role and the standard cells coloured by unit, the
second the signal wires by layer. Neither shows the power grid. Synthesis
flattens the block, so only flops and a few other cells keep their unit in
the name. ``scripts/layout_image.py`` gives every other cell the unit that
most of its neighbours on nets of at most 24 pins belong to.
``runs/e11_drain_before.png`` and ``runs/e11_drain_after.png`` show the
drain region of R38's and E11's databases, ``runs/e10_drain_*.png`` those of
R37's and E10's, ``runs/e09_drain_*.png`` those of
R34's and E9's, ``runs/e08_drain_*.png`` those of
R33's and E8's databases, with the ECO's cells in black
(``make image-eco``); ``runs/e07_drain_*.png`` show R31's and E7's,
``runs/e06_drain_*.png`` show R30's and E6's, ``runs/e05_drain_*.png`` R29's and E5's, and
``runs/e02_drain_*.png`` R24's and E2's.
