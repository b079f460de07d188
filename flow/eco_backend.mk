# ECO BACK END
# The ECO revision's layout is the base revision's final database with the changed cones of the
# patched RTL copied in. Its stages take four threads, pinned so that a rerun repeats them.
ECO_CORES := 4
ECO_OPENROAD := NUM_CORES=$(ECO_CORES) openroad -no_init -exit
ECO_BUILD := build/eco
ECO_BASE := build/$(DESIGN)/final.odb
ECO_STAGE := ECO_BASE=$(ECO_BASE) ECO_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).odb \
  ECO_CHAINS=build/stitch/chains.txt ECO_OUT=$(ECO_BUILD)

.PHONY: eco-synth eco eco-electrical eco-gds eco-scan-test eco-scan-fault eco-cones eco-cones-fault eco-signoff

# SYNTHESIS OF THE PATCHED RTL
# flow/synth.tcl and flow/scan.tcl write to build/synth, so they run in a folder of their own in
# which build/synth links to build/eco/synth and flow/ to the project's.
ECO_SYNTH_RUN := $(ECO_BUILD)/synth_run
ECO_RTL_FILES = $$(python3 -c 'import glob, json, os; \
  print(" ".join(os.path.abspath(name) for pattern in json.load(open("$(ECO_TREE)/design.json"))["files"] \
  for name in sorted(glob.glob(pattern))))')

# STAMPS
# Each ECO stage, like the base's, is redone when the content of its inputs changes, not their dates.
build/stamps/eco_synth: $(ECO_TREE)/design.json FORCE
	@$(STAMP) $@ build/stamps/eco_tree flow/synth.tcl flow/scan.tcl $(SETTINGS) $(SDC) ECO_CORES=$(ECO_CORES)

build/stamps/eco: $(ECO_BUILD)/synth/$(DESIGN).odb $(ECO_BASE) build/stitch/chains.txt FORCE
	@$(STAMP) $@ $(ECO_BUILD)/synth/$(DESIGN).odb $(ECO_BASE) build/stitch/chains.txt flow/eco.tcl \
	  flow/extraction.tcl flow/procs.tcl flow/rc.tcl $(SETTINGS) $(SDC) ECO_CORES=$(ECO_CORES)

build/stamps/eco_electrical: $(ECO_BUILD)/routed.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/routed.odb flow/electrical.tcl flow/macro_diodes.tcl flow/extract.tcl flow/extraction.tcl flow/procs.tcl \
	  flow/setup_sizing.tcl flow/rc.tcl $(SETTINGS) $(SDC) ECO_CORES=$(ECO_CORES)

build/stamps/eco_finish: $(ECO_BUILD)/electrical/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/electrical/$(DESIGN).odb flow/eco_finish.tcl flow/extract.tcl flow/extraction.tcl \
	  flow/procs.tcl flow/rc.tcl $(SETTINGS) $(SDC) ECO_CORES=$(ECO_CORES)

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).odb
$(ECO_BUILD)/synth/$(DESIGN).odb: build/stamps/eco_synth
	rm -rf $(ECO_BUILD)/synth $(ECO_SYNTH_RUN)
	mkdir -p $(ECO_BUILD)/synth $(ECO_SYNTH_RUN)/build
	ln -s $(CURDIR)/flow $(ECO_SYNTH_RUN)/flow
	ln -s $(CURDIR)/$(ECO_BUILD)/synth $(ECO_SYNTH_RUN)/build/synth
	files="$(ECO_RTL_FILES)"; cd $(ECO_SYNTH_RUN) && \
	  RTL_FILES="$$files" NUM_CORES=$(ECO_CORES) yosys -q -c flow/synth.tcl -l build/synth/yosys.log
	cd $(ECO_SYNTH_RUN) && $(ECO_OPENROAD) flow/scan.tcl 2>&1 | tee build/synth/scan.log

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/$(DESIGN).odb ;

# EDIT, PLACEMENT AND ROUTING
eco: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/routed.odb: build/stamps/eco
	$(ECO_STAGE) $(ECO_OPENROAD) -log $(ECO_BUILD)/eco.log flow/eco.tcl

# ELECTRICAL REPAIR
# The base revision's electrical stage (flow/electrical.tcl) on the ECO's routes, with the ECO's
# names for new buffers and every other cell locked in place.
eco-electrical: $(ECO_BUILD)/electrical/$(DESIGN).odb
$(ECO_BUILD)/electrical/$(DESIGN).odb: build/stamps/eco_electrical
	rm -rf $(ECO_BUILD)/electrical
	mkdir -p $(ECO_BUILD)/electrical
	ELECTRICAL_DB=$(ECO_BUILD)/routed.odb ELECTRICAL_GUIDES= ELECTRICAL_OUT=$(ECO_BUILD)/electrical \
	  ELECTRICAL_PREFIX=eco_electrical ELECTRICAL_LOCK=1 \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/electrical/electrical.log flow/electrical.tcl

# HOLD, FINAL DATABASE AND REPORT
$(ECO_BUILD)/final.odb: build/stamps/eco_finish
	$(ECO_STAGE) $(ECO_OPENROAD) -log $(ECO_BUILD)/finish.log flow/eco_finish.tcl

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef.slow $(ECO_BUILD)/final.spef.fast: $(ECO_BUILD)/final.odb ;

# GDS
# The base revision's run-time technology file names the LEF files by absolute path.
eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	cp build/$(DESIGN)/klayout.lyt $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(wildcard $(KIT)/sg13g2_sram/gds/RM_IHPSG13_*P_512x*_c2_bm_bist.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	$(PYTHON_EXE) scripts/gds_boundary.py $@ >> $(ECO_BUILD)/gds.log

# SCAN SHIFT TEST OF THE ECO REVISION
# The base revision's bench, with the chain lengths after the new flops joined their chains.
ECO_SCAN_NETLIST ?= $(ECO_BUILD)/final.v
eco-scan-test: build/scan/sg13g2_stdcell.v $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_BUILD)/scan
	rm -f $(ECO_BUILD)/scan/scan.log
	$(ICARUS) -o $(ECO_BUILD)/scan/scan.vvp -s kwdr_scan_tb tests/scan/kwdr_scan_tb.sv $(ECO_SCAN_NETLIST) \
	  build/scan/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS) \
	  2> $(ECO_BUILD)/scan/compile.log || (cat $(ECO_BUILD)/scan/compile.log; exit 1)
	vvp -n $(ECO_BUILD)/scan/scan.vvp $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(ECO_BUILD)/chains.rpt) \
	  > $(ECO_BUILD)/scan/scan.log; status=$$?; tail -12 $(ECO_BUILD)/scan/scan.log; exit $$status

eco-scan-fault: $(ECO_BUILD)/final.odb
	mkdir -p build/faults
	tests/faults/scan_chain_broken.py $(ECO_BUILD)/final.v $(ECO_BUILD)/chains.txt build/faults/eco_scan_broken.v
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-scan-test \
	    ECO_SCAN_NETLIST=build/faults/eco_scan_broken.v; then \
	  echo "eco-scan-test passed a netlist with chain 3 cut"; exit 1; \
	fi
	grep -q 'chain 3 .*mismatch' $(ECO_BUILD)/scan/scan.log
	@echo "eco-scan-test caught chain 3 cut"

# UNCHANGED LOGIC OF THE ECO REVISION
# Every register outside the ECO's changed and new registers, every macro input and every output
# has the same fan-in cone in the ECO netlist as in the base revision's final netlist. It stands in
# for the part of sign-off's rtl check that the ECO leaves unchanged (signoff/pending, kwdr_eco:rtl).
ECO_CONES_NETLIST ?= $(ECO_BUILD)/final.v
eco-cones: $(ECO_BUILD)/final.odb build/$(DESIGN)/final.odb
	$(PYTHON_EXE) scripts/eco_cones.py build/$(DESIGN)/final.v $(ECO_CONES_NETLIST) $(ECO_BUILD)/registers.txt \
	  $(ECO_BUILD)/cones.rpt

# Two bad netlists (tests/faults/eco_cone_fault.py): a NAND2 in front of a base register made a
# NOR2 (gate-swapped), and a delay cell or buffer in front of one made an inverter
# (buffer-inverted; the check sees through buffers and delay cells, never through an inverting cell).
ECO_CONE_FAULTS := gate-swapped buffer-inverted
eco-cones-fault: $(ECO_BUILD)/final.odb build/$(DESIGN)/final.odb
	mkdir -p build/faults
	for kind in $(ECO_CONE_FAULTS); do \
	  $(PYTHON_EXE) tests/faults/eco_cone_fault.py $$kind $(ECO_BUILD)/final.v $(ECO_BUILD)/registers.txt \
	    build/faults/eco_$$kind.v || exit 1; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-cones \
	      ECO_CONES_NETLIST=build/faults/eco_$$kind.v; then \
	    echo "eco-cones passed a netlist with the fault $$kind"; exit 1; \
	  fi; \
	  grep -q '^cones that differ: [1-9]' $(ECO_BUILD)/cones.rpt || exit 1; \
	  echo "eco-cones caught the fault $$kind"; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-cones

# SIGN-OFF OF THE ECO REVISION
# The scan test's, the outline check's and the hand-off SDC check's failures don't keep sign-off
# from running: all are reported, and any fails the target. It runs beside the base revision's sign-off (make signoff),
# so it takes the cores that that one leaves.
ECO_SIGNOFF_CORES := 6
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_TREE)/design.json \
    $(ECO_HANDOFF_OUT)/$(DESIGN).lef $(ECO_HANDOFF_OUT)/$(DESIGN).gds
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-scan-test || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-cones || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory outline-check \
	  OUTLINE_GDS=$(ECO_HANDOFF_OUT)/$(DESIGN).gds || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc-check \
	  HANDOFF_OUT=$(ECO_HANDOFF_OUT) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml --record -j $(ECO_SIGNOFF_CORES) || status=1; \
	exit $$status
