# Thread counts are pinned, because placement and routing repeat exactly only at a fixed count.
NUM_CORES := 8
SYNTH_HIERARCHICAL := 0
export NUM_CORES SYNTH_HIERARCHICAL

# A stage piped through tee fails when its tool fails.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := kwdr
RTL_FILES := $(shell scripts/design_files)
export RTL_FILES

OPENROAD := openroad -no_init -exit
SETTINGS := flow/settings.tcl flow/views.tcl
SDC := flow/kwdr_func.sdc flow/kwdr_shift.sdc
STAMP := scripts/hash_stamp

.PHONY: all synth floorplan place check check-fault early model-test bench image image-final image-eco global-route congestion trial-drc ci mutants lint clean FORCE
.DELETE_ON_ERROR:
all: place

# STAMPS
# Each stage depends on a stamp that changes only with the content of its inputs.
build/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) design.json flow/synth.tcl flow/scan.tcl $(SETTINGS) $(SDC) \
	  NUM_CORES=$(NUM_CORES) SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL)

build/stamps/floorplan: build/synth/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/synth/$(DESIGN).odb build/synth/area.tcl flow/outline.tcl flow/floorplan.tcl \
	  flow/pdn.tcl $(SETTINGS) $(SDC) NUM_CORES=$(NUM_CORES)

build/stamps/place: build/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ build/floorplan/$(DESIGN).odb flow/place.tcl flow/macro_diodes.tcl $(SETTINGS) $(SDC) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
synth: build/synth/$(DESIGN).odb
build/synth/$(DESIGN).odb: build/stamps/synth
	mkdir -p build/synth
	yosys -q -c flow/synth.tcl -l build/synth/yosys.log
	$(OPENROAD) flow/scan.tcl 2>&1 | tee build/synth/scan.log

# FLOORPLAN
floorplan: build/floorplan/$(DESIGN).odb
build/floorplan/$(DESIGN).odb: build/stamps/floorplan
	mkdir -p build/floorplan
	$(OPENROAD) flow/outline.tcl 2>&1 | tee build/floorplan/outline.log
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee build/floorplan/pdn.log

# PLACEMENT
place: build/place/$(DESIGN).odb
build/place/$(DESIGN).odb: build/stamps/place
	mkdir -p build/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee build/place/place.log

# CHECKS
check: build/place/$(DESIGN).odb
	CHECK_DB=build/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_utilization.tcl
	CHECK_DB=build/place/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

check-fault: build/place/$(DESIGN).odb
	mkdir -p build/faults
	CHECK_DB=build/place/$(DESIGN).odb $(OPENROAD) tests/faults/pin_on_north_edge.tcl
	CHECK_DB=build/faults/pin_on_north_edge.odb $(OPENROAD) scripts/check_floorplan.tcl > build/faults/pin_on_north_edge.log 2>&1; \
	  status=$$?; cat build/faults/pin_on_north_edge.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  output stream on the south edge" build/faults/pin_on_north_edge.log \
	    && [ "$$(grep -c '^FAIL' build/faults/pin_on_north_edge.log)" = 1 ]; then \
	    echo "check_floorplan caught the pin on the north edge, and only that"; \
	  else \
	    echo "check_floorplan missed the pin on the north edge or failed for another reason"; exit 1; \
	  fi
	@for case in core_widened cells_added; do \
	  CHECK_DB=build/floorplan/$(DESIGN).odb $(OPENROAD) tests/faults/$$case.tcl > build/faults/$$case.build.log 2>&1 \
	    || { cat build/faults/$$case.build.log; exit 1; }; \
	  CHECK_DB=build/faults/$$case.odb $(OPENROAD) scripts/check_utilization.tcl > build/faults/$$case.log 2>&1; \
	  status=$$?; grep '^FAIL' build/faults/$$case.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  starting utilization " build/faults/$$case.log \
	    && [ "$$(grep -c '^FAIL' build/faults/$$case.log)" = 1 ]; then \
	    echo "check_utilization caught the floorplan database $$case, and only that"; \
	  else \
	    echo "check_utilization missed the floorplan database $$case or failed for another reason"; exit 1; \
	  fi; \
	done
	CHECK_DB=build/place/$(DESIGN).odb $(OPENROAD) tests/faults/macro_vias_removed.tcl
	CHECK_DB=build/faults/macro_vias_removed.odb $(OPENROAD) scripts/check_floorplan.tcl > build/faults/macro_vias_removed.log 2>&1; \
	  status=$$?; grep '^FAIL' build/faults/macro_vias_removed.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  every SRAM supply pin has at least" build/faults/macro_vias_removed.log \
	    && [ "$$(grep -c '^FAIL' build/faults/macro_vias_removed.log)" = 1 ]; then \
	    echo "check_floorplan caught the output buffer without grid vias, and only that"; \
	  else \
	    echo "check_floorplan missed the output buffer without grid vias or failed for another reason"; exit 1; \
	  fi

early: build/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early build/place/$(DESIGN).odb

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

mutants:
	signoff run signoff/$(DESIGN).toml --only coverage,mutants -j 6 --out build/signoff/$(DESIGN).mutants

ci:
	scripts/ci_steps

# PICTURES AND TRIALS
image: build/place/$(DESIGN).odb
	klayout -b -r scripts/layout_image.py -rd def_file=build/place/$(DESIGN).def \
	  -rd png_file=$(CURDIR)/build/place/$(DESIGN).png -rd width=1800 -rd height=1200

# The pictures runs/layout.png (units) and runs/layout_routing.png (signal wires) come from this target.
image-final: build/$(DESIGN)/final.odb
	klayout -b -r scripts/layout_image.py -rd def_file=build/$(DESIGN)/final.def \
	  -rd png_file=$(CURDIR)/build/$(DESIGN)/final.png -rd width=900 -rd height=600 \
	  -rd routing_file=$(CURDIR)/build/$(DESIGN)/final_routing.png -rd routing_width=2400 -rd routing_height=1600

# Drain region before and after the ECO, its new cells marked in black in the second picture.
ECO_WINDOW := 1356.0,90.7,2841.1,899.6
image-eco: build/$(DESIGN)/final.def build/eco/final.def
	awk '/^new cells *$$/ {section = 1; next} section && /^  / && NF {print $$1; count++; next} section {exit} END {exit !count}' \
	  build/eco/edit.rpt > build/eco/new_cells.txt || { echo "build/eco/edit.rpt lists no new cells"; exit 1; }
	klayout -b -r scripts/layout_image.py -rd def_file=build/$(DESIGN)/final.def -rd window=$(ECO_WINDOW) \
	  -rd png_file=$(CURDIR)/build/eco/drain_before.png -rd width=1200 -rd height=600
	klayout -b -r scripts/layout_image.py -rd def_file=build/eco/final.def -rd window=$(ECO_WINDOW) \
	  -rd highlight_file=build/eco/new_cells.txt -rd png_file=$(CURDIR)/build/eco/drain_after.png -rd width=1200 -rd height=600

# GLOBAL ROUTE
# Outside CI, because rip-up on an overflowing placement takes several times the placement's run time.
global-route: build/route/$(DESIGN).odb
build/route/$(DESIGN).odb: build/place/$(DESIGN).odb flow/global_route.tcl
	mkdir -p build/route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee build/route/global_route.log

congestion: build/route/$(DESIGN).odb
	scripts/congestion_map build/route/congestion.rpt build/floorplan/floorplan.tcl,build/floorplan/outline.tcl \
	  build/route/congestion.png | tee build/route/congestion_regions.rpt

# DRC of the output region on a trial GDS of the placed design, with the kit's SRAM and cell layouts.
# The floorplan database is no use here, because its tie cells still sit on the SRAM pins.
trial-drc: build/place/$(DESIGN).odb
	mkdir -p build/trial
	klayout -b -r scripts/trial_gds.py -rd def_file=build/place/$(DESIGN).def -rd gds_file=$(CURDIR)/build/trial/output_region.gds \
	  -rd region=$$(scripts/output_region build/floorplan/floorplan.tcl build/floorplan/outline.tcl) -rd top_name=output_region
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(CURDIR)/build/trial/output_region.gds \
	  --topcell=output_region --run_dir=$(CURDIR)/build/trial/drc --no_feol --no_density --mp=$(NUM_CORES) --run_mode=deep

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(DESIGN) -DFUNCTIONAL \
	  $(RTL_FILES) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*P_512x*.v) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

clean:
	rm -rf build/stamps build/synth build/floorplan build/place build/route build/faults build/trial \
	  build/stitch build/cts build/routed build/kwdr build/scan build/xprop

# BACK END
include flow/backend.mk
include flow/eco.mk
include flow/eco_backend.mk
include flow/hand_mutants.mk

FORCE:
