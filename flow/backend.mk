# The back end shares the machine with other runs, so it takes at most six threads.
BACKEND_CORES := 6
BACKEND := NUM_CORES=$(BACKEND_CORES) openroad -no_init -exit
PYTHON_EXE ?= python3
# Detailed routing runs alone and takes twelve, pinned so that a rebuild repeats it exactly.
ROUTE_CORES := 12

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT)/sg13g2_sram/verilog/$(master).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ICARUS := iverilog -g2012 -DFUNCTIONAL

SCAN_NETLIST ?= build/stitch/$(DESIGN).v
CLOCK_DB ?= build/cts/$(DESIGN).odb

.PHONY: handoff power-sources stitch cts route antennas electrical post-route finish gds signoff own-checks own-faults xprop xprop-fault scan-test scan-fault \
  clock-leaves clock-leaves-fault clock-report clock-report-fault clock-report-late-fault \
  power-breakdown power-breakdown-fault

# STAMPS
build/stamps/stitch: build/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/place/$(DESIGN).odb flow/stitch.tcl flow/rc.tcl $(SETTINGS) $(SDC)

build/stamps/cts: build/stitch/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/stitch/$(DESIGN).odb flow/cts.tcl flow/procs.tcl flow/port_clocks.tcl flow/rc.tcl $(SETTINGS) $(SDC)

build/stamps/routed: build/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/cts/$(DESIGN).odb flow/route.tcl flow/macro_diodes.tcl flow/procs.tcl flow/rc.tcl $(SETTINGS) $(SDC)

build/stamps/post_route: build/routed/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/routed/$(DESIGN).odb build/routed/$(DESIGN).guide flow/post_route.tcl flow/macro_diodes.tcl flow/extract.tcl flow/extraction.tcl flow/procs.tcl flow/port_clocks.tcl flow/port_trunks.tcl flow/setup_sizing.tcl flow/rc.tcl $(SETTINGS) $(SDC) \
	  REPAIR_PASSES=$(REPAIR_PASSES)

build/stamps/antennas: build/post_route/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/post_route/$(DESIGN).odb build/post_route/$(DESIGN).guide flow/antennas.tcl flow/procs.tcl flow/rc.tcl $(SETTINGS) $(SDC)

build/stamps/electrical: build/antennas/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/antennas/$(DESIGN).odb build/post_route/$(DESIGN).guide flow/electrical.tcl flow/macro_diodes.tcl flow/extract.tcl flow/extraction.tcl flow/procs.tcl flow/setup_sizing.tcl flow/rc.tcl $(SETTINGS) $(SDC)

build/stamps/finish: build/electrical/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/electrical/$(DESIGN).odb build/synth/$(DESIGN).v flow/finish.tcl flow/procs.tcl flow/extraction.tcl flow/rc.tcl $(SETTINGS) $(SDC)

# SCAN STITCHING
stitch: build/stitch/$(DESIGN).odb
build/stitch/$(DESIGN).odb: build/stamps/stitch
	mkdir -p build/stitch
	$(BACKEND) -log build/stitch/stitch.log flow/stitch.tcl

# CLOCK TREE
cts: build/cts/$(DESIGN).odb
build/cts/$(DESIGN).odb: build/stamps/cts
	mkdir -p build/cts
	$(BACKEND) -log build/cts/cts.log flow/cts.tcl

# ROUTING
route: build/routed/$(DESIGN).odb
build/routed/$(DESIGN).odb: build/stamps/routed
	mkdir -p build/routed
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -log build/routed/route.log flow/route.tcl

# ANTENNAS
# Diodes and their detailed routes, in rounds, in a session of their own, after the repair stage
antennas: build/antennas/$(DESIGN).odb
build/antennas/$(DESIGN).odb: build/stamps/antennas
	mkdir -p build/antennas
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -log build/antennas/antennas.log flow/antennas.tcl

# ELECTRICAL ECO
# Slew and capacitance misses that the antenna stage's reroutes left, repaired on the routed
# database and routed incrementally, with their diodes (flow/electrical.tcl). The first pass follows
# the repair stage's guides, so that its incremental global route sees every other net's wires:
# without them R36's first pass rerouted 127 nets over an empty grid, and the detailed router's
# detours left 37 slew misses up to 6.7 ns and a 0.66 pF hold-cell net (-1.403 ns). It runs at least
# twice, each later pass on the last one's routes without guides, because a repair's reroute can leave a miss of
# its own (R32: banks 4 and 5's B_ADDR[0] over their slew limit after the B_MEN repairs beside them;
# R34: bank 4's A_MEN after the second pass's B_MEN buffers). Passes follow until one leaves no
# slew, capacitance, hold or setup miss on its own extraction, at most ELECTRICAL_PASSES. What the last pass leaves is printed, and
# sign-off's electrical check reports it.
ELECTRICAL_PASSES := 4
electrical: build/electrical/$(DESIGN).odb
build/electrical/$(DESIGN).odb: build/stamps/electrical
	rm -rf build/electrical
	mkdir -p build/electrical
	ELECTRICAL_OUT=build/electrical/pass1 NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit \
	  -log build/electrical/pass1.log flow/electrical.tcl
	for pass in $$(seq 2 $(ELECTRICAL_PASSES)); do \
	  ELECTRICAL_DB=build/electrical/pass$$((pass - 1))/$(DESIGN).odb ELECTRICAL_GUIDES= ELECTRICAL_OUT=build/electrical/pass$$pass \
	    NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -log build/electrical/pass$$pass.log flow/electrical.tcl || exit 1; \
	  last=$$pass; \
	  if ! grep -Eq "^(hold |setup )?misses after.* [1-9][0-9]*$$" build/electrical/pass$$pass/electrical_stage.rpt; then break; fi; \
	done; \
	cp build/electrical/pass$$last/* build/electrical/; \
	echo "electrical stage: $$last passes" | tee build/electrical/passes.txt; \
	if grep -Eq "^(hold |setup )?misses after.* [1-9][0-9]*$$" build/electrical/electrical_stage.rpt; then \
	  echo "electrical stage: misses left after $$last passes, for sign-off to report"; \
	fi

# REPAIR ON THE EXTRACTED ROUTES
# Port-register clocks, setup, hold, slew and capacitance on the extracted routes of the route
# stage, routed incrementally; the antenna stage follows. Each pass reroutes what it changed, and
# the new wires can cost slack again (R25: -0.089 ns of setup and -0.033 ns of fast hold after the
# first pass), so passes follow on the last one's database until setup and hold are met.
REPAIR_PASSES := 3
post-route: build/post_route/$(DESIGN).odb
build/post_route/$(DESIGN).odb: build/stamps/post_route
	rm -rf build/post_route
	mkdir -p build/post_route
	source=build/routed; \
	for pass in $$(seq $(REPAIR_PASSES)); do \
	  out=build/post_route/pass$$pass; \
	  mkdir -p $$out; \
	  REPAIR_SOURCE=$$source REPAIR_OUT=$$out NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit \
	    -log $$out/post_route.log flow/post_route.tcl || exit 1; \
	  source=$$out; \
	  if grep -qx met $$out/verdict.txt; then break; fi; \
	done; \
	cp $$source/$(DESIGN).odb $$source/$(DESIGN).guide build/post_route/

# FINAL DATABASE
finish: build/$(DESIGN)/final.odb
build/$(DESIGN)/final.odb: build/stamps/finish
	mkdir -p build/$(DESIGN)
	cp build/synth/$(DESIGN).v build/$(DESIGN)/synth.v
	$(BACKEND) -log build/$(DESIGN)/finish.log flow/finish.tcl

$(foreach file,final.def final.v final.spef.slow final.spef.fast,build/$(DESIGN)/$(file)): build/$(DESIGN)/final.odb ;

# GDS
# The SRAM layouts hold empty views of their bit-cell parts, which the merge must accept.
gds: build/$(DESIGN)/final.gds
build/$(DESIGN)/final.gds: build/$(DESIGN)/final.odb
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=build/$(DESIGN)/final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(wildcard $(KIT)/sg13g2_sram/gds/RM_IHPSG13_*P_512x*_c2_bm_bist.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=build/$(DESIGN)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(DESIGN)/gds.log 2>&1 || (tail -20 build/$(DESIGN)/gds.log; exit 1)
	$(PYTHON_EXE) scripts/gds_boundary.py $@ >> build/$(DESIGN)/gds.log

# FOUR-STATE RESET TEST
# RTL_FILES names another copy of the RTL for the fault below.
xprop:
	mkdir -p build/xprop
	rm -f build/xprop/xprop.log
	$(ICARUS) -o build/xprop/xprop.vvp -s kwdr_xprop_tb tests/xprop/kwdr_xprop_tb.sv $(RTL_FILES) \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS) \
	  2> build/xprop/compile.log || (cat build/xprop/compile.log; exit 1)
	vvp -n build/xprop/xprop.vvp > build/xprop/xprop.log; status=$$?; tail -4 build/xprop/xprop.log; exit $$status

xprop-fault:
	mkdir -p build/faults
	tests/faults/xprop_reset_removed.sh > build/faults/xprop_files
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop RTL_FILES="$$(cat build/faults/xprop_files)"; then \
	  echo "xprop passed the RTL with the drain's word counter left without reset"; exit 1; \
	fi
	grep -q 'control outputs unknown' build/xprop/xprop.log
	@echo "xprop caught the word counter left without reset"

# SCAN SHIFT TEST
# Flops in the kit's models change Q in the same step as their clock, so a flop behind more clock
# buffers would take its neighbour's new value. A run-time copy of the models gives Q 100 ps.
build/scan/sg13g2_stdcell.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p build/scan
	sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' $< > $@

build/stitch/chains.rpt build/stitch/chains.txt: build/stitch/$(DESIGN).odb

scan-test: build/scan/sg13g2_stdcell.v build/stitch/chains.rpt
	rm -f build/scan/scan.log
	$(ICARUS) -o build/scan/scan.vvp -s kwdr_scan_tb tests/scan/kwdr_scan_tb.sv $(SCAN_NETLIST) \
	  build/scan/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS) \
	  2> build/scan/compile.log || (cat build/scan/compile.log; exit 1)
	vvp -n build/scan/scan.vvp $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' build/stitch/chains.rpt) \
	  > build/scan/scan.log; status=$$?; tail -12 build/scan/scan.log; exit $$status

scan-fault: build/stitch/chains.rpt
	mkdir -p build/faults
	tests/faults/scan_chain_broken.py $(SCAN_NETLIST) build/stitch/chains.txt build/faults/scan_broken.v
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-test SCAN_NETLIST=build/faults/scan_broken.v; then \
	  echo "scan-test passed a netlist with chain 3 cut"; exit 1; \
	fi
	grep -q 'chain 3 .*mismatch' build/scan/scan.log
	@echo "scan-test caught chain 3 cut"

# CLOCK LEAVES OF THE DRAIN PATHS
clock-leaves: $(CLOCK_DB)
	CHECK_DB=$(CLOCK_DB) $(BACKEND) scripts/check_clock_leaves.tcl

clock-leaves-fault: $(CLOCK_DB)
	mkdir -p build/faults
	CHECK_DB=$(CLOCK_DB) $(BACKEND) tests/faults/clock_leaf_full.tcl
	if CHECK_DB=build/faults/clock_leaf_full.odb $(BACKEND) scripts/check_clock_leaves.tcl \
	    > build/faults/clock_leaves.log; then \
	  echo "check_clock_leaves passed a full leaf beside a gain-select register"; exit 1; \
	fi
	grep '^FAIL' build/faults/clock_leaves.log
	@echo "check_clock_leaves caught the full leaf"

# CLOCK SKEW AND INSERTION DELAY
clock-report: $(CLOCK_DB)
	CHECK_DB=$(CLOCK_DB) REPORT_FILE=$(dir $(CLOCK_DB))clock.rpt $(BACKEND) scripts/clock_report.tcl

clock-report-fault: $(CLOCK_DB)
	mkdir -p build/faults
	CHECK_DB=$(CLOCK_DB) $(BACKEND) tests/faults/sram_clock_open.tcl
	if CHECK_DB=build/faults/sram_clock_open.odb REPORT_FILE=build/faults/clock.rpt $(BACKEND) \
	    scripts/clock_report.tcl > build/faults/clock_report.log; then \
	  echo "clock_report passed an SRAM without a clock"; exit 1; \
	fi
	grep '^FAIL' build/faults/clock_report.log
	@echo "clock_report caught the SRAM without a clock"

clock-report-late-fault: $(CLOCK_DB)
	mkdir -p build/faults
	CHECK_DB=$(CLOCK_DB) $(BACKEND) tests/faults/late_port_register.tcl
	if CHECK_DB=build/faults/late_port_register.odb REPORT_FILE=build/faults/late_clock.rpt $(BACKEND) \
	    scripts/clock_report.tcl > build/faults/late_clock_report.log; then \
	  echo "clock_report passed a port register behind four delay cells"; exit 1; \
	fi
	grep -F "FAIL  $$(cat build/faults/late_port_register.txt) on clk at slow" build/faults/late_clock_report.log
	@echo "clock_report caught the late port register"

# POWER BREAKDOWN
# From a sign-off folder's own power and activity reports and its routed database. POWER_SIGNOFF
# selects the revision (build/signoff/$(DESIGN)_eco for the ECO).
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_NAME := $(notdir $(POWER_SIGNOFF))
power-breakdown: $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/layout/final.odb
	mkdir -p build/power
	CHECK_DB=$(POWER_SIGNOFF)/layout/final.odb OUT_FILE=build/power/$(POWER_NAME)_clock_map.tsv \
	  $(BACKEND) scripts/clock_tree_map.tcl
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_SIGNOFF) build/power/$(POWER_NAME)_clock_map.tsv \
	  > build/power/$(POWER_NAME)_breakdown.txt
	@echo "power breakdown in build/power/$(POWER_NAME)_breakdown.txt"

# Line 1000 loses its last three fields.
power-breakdown-fault: power-breakdown
	mkdir -p build/faults
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 3 } { print }' $(POWER_SIGNOFF)/power/instances.tsv \
	  > build/faults/instances_short.tsv
	if $(PYTHON_EXE) scripts/power_breakdown.py $(POWER_SIGNOFF) build/power/$(POWER_NAME)_clock_map.tsv \
	    --instances build/faults/instances_short.tsv > build/faults/power_breakdown.txt \
	    2> build/faults/power_breakdown.log; then \
	  echo "power_breakdown passed an instance line cut short"; exit 1; \
	fi
	grep -F 'instances_short.tsv:1000: 3 fields' build/faults/power_breakdown.log
	@echo "power_breakdown caught the short line"

# STRICT ANTENNA CHECK
# sign-off's antenna check and the kit's deck count a diode or driver that joins a gate's net on any
# layer, and check_antennas does not see the wire inside an SRAM. This check runs a stricter copy of
# the kit's deck (scripts/strict_antenna_deck), in which a diode or driver counts only from the metal
# that joins it, on the final GDS, and names the cell of each gate that it lists
# (scripts/strict_antennas.py, scripts/strict_antennas_where.tcl). A gate up to a ratio of 220,
# against the limit of 200, is listed as standing; any other marker fails. It takes over half an hour.
STRICT_THREADS := 4
STRICT_GDS ?= build/$(DESIGN)/final.gds
STRICT_DB ?= build/$(DESIGN)/final.odb
STRICT_OUT ?= build/strict_antennas/$(DESIGN)
.PHONY: strict-antennas strict-antennas-fault
strict-antennas: $(STRICT_GDS) $(STRICT_DB)
	rm -rf $(STRICT_OUT)
	mkdir -p $(STRICT_OUT)
	scripts/strict_antenna_deck $(STRICT_OUT)/strict.drc
	klayout -b -r $(STRICT_OUT)/strict.drc -rd input=$(STRICT_GDS) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(STRICT_OUT))/antenna.lyrdb -rd threads=$(STRICT_THREADS) > $(STRICT_OUT)/drc.log 2>&1
	@status=0; \
	$(PYTHON_EXE) scripts/strict_antennas.py $(STRICT_OUT)/antenna.lyrdb $(STRICT_OUT)/drc.log $(STRICT_OUT)/antennas.txt || status=1; \
	if [ -f $(STRICT_OUT)/antennas.tsv ]; then \
	  STRICT_DB=$(STRICT_DB) STRICT_TSV=$(STRICT_OUT)/antennas.tsv STRICT_OUT=$(STRICT_OUT)/cells.txt \
	    $(OPENROAD) scripts/strict_antennas_where.tcl > $(STRICT_OUT)/where.log 2>&1 || { tail -3 $(STRICT_OUT)/where.log; status=1; }; \
	  cat $(STRICT_OUT)/cells.txt 2>/dev/null; \
	fi; \
	exit $$status

# Two layouts of one gate under a 150 um2 Metal2 plate (scripts/antenna_probe_gds.py): the check
# must fail the one without a diode and pass the one with a diode beside the gate.
strict-antennas-fault:
	rm -rf build/faults/strict_antennas
	mkdir -p build/faults/strict_antennas
	$(PYTHON_EXE) scripts/antenna_probe_gds.py build/faults/strict_antennas
	scripts/strict_antenna_deck build/faults/strict_antennas/strict.drc
	@for probe in bad good; do \
	  klayout -b -r build/faults/strict_antennas/strict.drc -rd input=build/faults/strict_antennas/$$probe.gds \
	    -rd topcell=probe -rd report=$(CURDIR)/build/faults/strict_antennas/$$probe.lyrdb -rd threads=1 \
	    > build/faults/strict_antennas/$$probe.log 2>&1 || exit 1; \
	done
	@if $(PYTHON_EXE) scripts/strict_antennas.py build/faults/strict_antennas/bad.lyrdb build/faults/strict_antennas/bad.log \
	    build/faults/strict_antennas/bad.txt; then echo "the strict antenna check passed a gate without a diode"; exit 1; fi
	$(PYTHON_EXE) scripts/strict_antennas.py build/faults/strict_antennas/good.lyrdb build/faults/strict_antennas/good.log \
	  build/faults/strict_antennas/good.txt
	@echo "the strict antenna check caught the gate without a diode and passed the one with it"

# OWN CHECKS
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := check xprop "scan-test SCAN_NETLIST=build/$(DESIGN)/final.v" "clock-leaves CLOCK_DB=build/$(DESIGN)/final.odb" \
  "clock-report CLOCK_DB=build/cts/$(DESIGN).odb" "clock-report CLOCK_DB=build/$(DESIGN)/final.odb" outline-check \
  handoff-sdc-check
own-checks: build/$(DESIGN)/final.odb
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then echo "=== $$check passed"; \
	  else echo "=== $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; echo "own checks failed: $$failed"; [ $$failed -eq 0 ]

own-faults: xprop-fault scan-fault clock-leaves-fault clock-report-fault clock-report-late-fault outline-check-fault \
  abstract-antenna-fault abstract-extent-fault handoff-sdc-fault strict-antennas-fault

# SIGN-OFF
# Both revisions, side by side: the base revision's own checks and sign-off beside the ECO revision's
# stages, scan test and sign-off. Two jobs share the machine, so each sign-off run takes part of
# the cores. No failure keeps another step from running, and any failure fails the target.
SIGNOFF_CORES := 8
signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 2 signoff-base eco-signoff

.PHONY: signoff-base
signoff-base: power-sources build/$(DESIGN)/final.gds build/handoff/$(DESIGN).lef
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks 2>&1 | tee build/own_checks.log || status=1; \
	signoff run signoff/$(DESIGN).toml --record -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# IR-DROP FEED POINTS
# signoff/kwdr_power.toml is generated from the floorplan database by scripts/power_sources.tcl and
# committed, because sign-off reads it. The target fails when the committed copy is out of date.
power-sources: build/floorplan/$(DESIGN).odb
	CHECK_DB=build/floorplan/$(DESIGN).odb OUT_FILE=build/floorplan/power.toml $(BACKEND) scripts/power_sources.tcl
	@cmp -s build/floorplan/power.toml signoff/$(DESIGN)_power.toml || \
	  (echo "signoff/$(DESIGN)_power.toml differs from the floorplan's feed points: copy build/floorplan/power.toml"; exit 1)

# HAND-OFF VIEWS
# One set of rules a revision, each from its own routed database into its own folder. The base
# revision's views are held to the committed copies in views/ by sign-off's rebuilt check.
HANDOFF_SOURCE ?= build/$(DESIGN)
HANDOFF_OUT ?= build/handoff
ECO_HANDOFF_SOURCE ?= build/eco
ECO_HANDOFF_OUT ?= build/handoff_eco

# Arguments: target, database folder, output folder. The Liberty models are written one corner a
# session, slow last, since that session also writes the abstract.
define handoff_views
.PHONY: $(1)
$(1): $(3)/$(DESIGN).lef $(3)/$(DESIGN).gds $(3)/$(DESIGN).v $(3)/$(DESIGN)_slow.spef $(3)/$(DESIGN)_fast.spef \
  $(3)/$(DESIGN)_func.sdc $(3)/$(DESIGN)_shift.sdc

$(3)/$(DESIGN).lef $(3)/$(DESIGN)_slow.lib $(3)/$(DESIGN)_fast.lib &: $(2)/final.odb $(2)/final.spef.slow \
    $(2)/final.spef.fast $(2)/final.gds flow/handoff.tcl scripts/pin_antenna.py scripts/abstract_outline.py \
    scripts/layer_extents.py $(SDC)
	mkdir -p $(3)/work
	$(PYTHON_EXE) scripts/layer_extents.py $(2)/final.gds $(3)/work/$(DESIGN)_extents.json
	CORNER=fast HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(3) HANDOFF_TARGET=$(1) $(BACKEND) -log $(3)/fast.log flow/handoff.tcl
	CORNER=slow HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(3) HANDOFF_TARGET=$(1) $(BACKEND) -log $(3)/slow.log flow/handoff.tcl

$(3)/$(DESIGN).gds: $(2)/final.gds
	mkdir -p $(3)
	cp $$< $$@

$(3)/$(DESIGN).v: $(2)/final.v
	mkdir -p $(3)
	cp $$< $$@

$(3)/$(DESIGN)_%.spef: $(2)/final.spef.%
	mkdir -p $(3)
	cp $$< $$@

# The chip reads the SDCs alone, so the copies propagate both clocks without the flow's condition.
$(3)/$(DESIGN)_%.sdc: flow/$(DESIGN)_%.sdc scripts/handoff_sdc.py
	mkdir -p $(3)
	python3 scripts/handoff_sdc.py $$< $(1) $$@
endef

$(eval $(call handoff_views,handoff,$(HANDOFF_SOURCE),$(HANDOFF_OUT)))
# The ECO flow writes build/eco. Without it, handoff-eco stops for want of the database.
$(eval $(call handoff_views,handoff-eco,$(ECO_HANDOFF_SOURCE),$(ECO_HANDOFF_OUT)))

# HAND-OFF SDCS
# Each hand-off SDC alone with the hand-off netlist must propagate both clocks. The failing
# demonstration reads the flow's own SDCs, which the hand-off rule copied unchanged until release 1.4.
.PHONY: handoff-sdc-check handoff-sdc-fault
handoff-sdc-check: $(HANDOFF_OUT)/$(DESIGN).v $(HANDOFF_OUT)/$(DESIGN)_func.sdc $(HANDOFF_OUT)/$(DESIGN)_shift.sdc
	@status=0; for mode in func shift; do \
	  CHECK_NETLIST=$(HANDOFF_OUT)/$(DESIGN).v CHECK_SDC=$(HANDOFF_OUT)/$(DESIGN)_$$mode.sdc \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl 2>&1 | grep -E '^(pass|FAIL|Error|[0-9]+ failed)' \
	    || status=1; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status
handoff-sdc-fault: $(HANDOFF_OUT)/$(DESIGN).v
	mkdir -p build/faults
	@for mode in func shift; do \
	  CHECK_NETLIST=$(HANDOFF_OUT)/$(DESIGN).v CHECK_SDC=flow/$(DESIGN)_$$mode.sdc \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > build/faults/handoff_sdc_$$mode.log 2>&1; \
	  status=$$?; grep '^FAIL' build/faults/handoff_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL  .*is propagated (is_propagated 0)' build/faults/handoff_sdc_$$mode.log)" = 2 ] \
	    && [ "$$(grep -c '^FAIL' build/faults/handoff_sdc_$$mode.log)" = 2 ]; then \
	    echo "check_handoff_sdc caught both ideal clocks of flow/$(DESIGN)_$$mode.sdc, and only those"; \
	  else \
	    echo "check_handoff_sdc missed an ideal clock of flow/$(DESIGN)_$$mode.sdc or failed for another reason"; exit 1; \
	  fi; \
	done

# ANTENNA AREAS OF THE ABSTRACT
# The outline script runs on the rectangle abstract and port areas that the handoff rule has left in
# its work folder, with the die and notch that the outline stage wrote.
FLOORPLAN_OUTLINE := build/floorplan/outline.tcl
ABSTRACT_OUTLINE_ARGS = --die 0 0 $$(awk '$$2 == "width" {w = $$3} $$2 == "height" {h = $$3} END {print w, h}' $(FLOORPLAN_OUTLINE)) \
  --notch $$(awk '$$2 == "notch_x" {x = $$3} $$2 == "notch_y" {y = $$3} END {print x, y}' $(FLOORPLAN_OUTLINE))
.PHONY: abstract-antenna-fault
abstract-antenna-fault: $(HANDOFF_OUT)/$(DESIGN).lef
	mkdir -p build/faults
	$(PYTHON_EXE) tests/faults/lef_extra_pin.py $(HANDOFF_OUT)/work/$(DESIGN)_rectangle.lef build/faults/extra_pin.lef
	if $(PYTHON_EXE) scripts/abstract_outline.py $(ABSTRACT_OUTLINE_ARGS) \
	    --antenna $(HANDOFF_OUT)/work/$(DESIGN)_antenna.json --extents $(HANDOFF_OUT)/work/$(DESIGN)_extents.json \
	    --header "extra PIN" build/faults/extra_pin.lef \
	    build/faults/extra_pin_abstract.lef > build/faults/abstract_antenna.log 2>&1; then \
	  cat build/faults/abstract_antenna.log; echo "abstract_outline passed a PIN without antenna areas"; exit 1; \
	fi
	grep '^abstract_outline: PIN spare_in has no entry' build/faults/abstract_antenna.log
	@echo "abstract_outline caught the PIN without antenna areas"

# The same rectangle abstract, with Metal1's extent moved 0.22 um past the south edge.
.PHONY: abstract-extent-fault
abstract-extent-fault: $(HANDOFF_OUT)/$(DESIGN).lef
	mkdir -p build/faults
	$(PYTHON_EXE) -c 'import json, sys; extents = json.load(open(sys.argv[1])); \
	  extents["layers"]["Metal1"][1] = -0.22; json.dump(extents, open(sys.argv[2], "w"))' \
	  $(HANDOFF_OUT)/work/$(DESIGN)_extents.json build/faults/extents_past_edge.json
	if $(PYTHON_EXE) scripts/abstract_outline.py $(ABSTRACT_OUTLINE_ARGS) \
	    --antenna $(HANDOFF_OUT)/work/$(DESIGN)_antenna.json --extents build/faults/extents_past_edge.json \
	    --header "Metal1 past the edge" $(HANDOFF_OUT)/work/$(DESIGN)_rectangle.lef \
	    build/faults/extent_abstract.lef > build/faults/abstract_extent.log 2>&1; then \
	  cat build/faults/abstract_extent.log; echo "abstract_outline passed Metal1 past the south edge"; exit 1; \
	fi
	grep '^abstract_outline: the shapes of Metal1 reach outside the die' build/faults/abstract_extent.log
	@echo "abstract_outline caught Metal1 past the south edge"

# OUTLINE CHECK
OUTLINE_GDS ?= $(HANDOFF_OUT)/$(DESIGN).gds
.PHONY: outline-check outline-check-fault pin-table

outline-check: $(OUTLINE_GDS)
	$(PYTHON_EXE) scripts/check_outline.py $(OUTLINE_GDS)

# Cells that overhang the notch line or the die's edges also fail the check, so each fault looks
# for its planted layer's own line.
outline-check-fault: $(OUTLINE_GDS)
	mkdir -p build/faults
	$(PYTHON_EXE) tests/faults/notch_shape.py $(OUTLINE_GDS) build/faults/notch_shape.gds
	if $(PYTHON_EXE) scripts/check_outline.py build/faults/notch_shape.gds > build/faults/notch_check.log; then \
	  cat build/faults/notch_check.log; echo "check_outline passed a Metal2 square in the notch"; exit 1; \
	fi
	grep '^FAIL  10/0 .* into the notch' build/faults/notch_check.log
	@echo "check_outline caught the Metal2 square in the notch"
	$(PYTHON_EXE) tests/faults/edge_shape.py $(OUTLINE_GDS) build/faults/edge_shape.gds
	if $(PYTHON_EXE) scripts/check_outline.py build/faults/edge_shape.gds > build/faults/edge_check.log; then \
	  cat build/faults/edge_check.log; echo "check_outline passed a Metal1 square across the west edge"; exit 1; \
	fi
	grep '^FAIL  8/0 .* outside the die' build/faults/edge_check.log
	@echo "check_outline caught the Metal1 square across the west edge"

# PIN TABLE
# The integration notes include this table, committed. RUN names the run that built the database.
pin-table: $(HANDOFF_SOURCE)/final.odb
	@test -n "$(RUN)" || (echo "name the run that built $(HANDOFF_SOURCE)/final.odb: make pin-table RUN=..."; exit 1)
	CHECK_DB=$(HANDOFF_SOURCE)/final.odb RUN="$(RUN)" OUT_FILE=doc/integration_pins.rst $(BACKEND) scripts/pin_table.tcl
