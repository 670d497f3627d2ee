DESIGN := arf
NUM_THREADS ?= 4
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3
PYTHON_EXE ?= python3

WORK := $(FLOW_DIR)/$(DESIGN)
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
STAMPS := $(WORK)/stamps
VIEWS := $(WORK)/views
SDC_FILE := constraints/arf_func.sdc
MODE_SDC := constraints/arf_func.sdc constraints/arf_shift.sdc

export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export VIEWS_DIR := $(VIEWS)
export NUM_THREADS
export RTL_FILES
export SDC_FILE

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
KIT_SRAM_VIEWS := $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(PLATFORM)/lib/$(macro)_$(corner).lib))
SRAM_VIEWS := $(patsubst $(PLATFORM)/lib/%,$(VIEWS)/%,$(KIT_SRAM_VIEWS))

SETUP := flow/lib/platform.tcl flow/arf/setup.tcl
OPEN := $(SETUP) flow/lib/open.tcl $(MODE_SDC) $(KIT_FILES) $(MACRO_LEFS) $(SRAM_VIEWS)
STAMP := $(PYTHON) scripts/stamp.py
OPENROAD := openroad -no_init -exit

.PHONY: flow views synth scan floorplan pins pdn global-place resize detail-place picture ir-estimate check-placed \
	ci-flow flow-checks check-floorplan early-signoff clean-flow

flow: detail-place picture ir-estimate check-placed

views:
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@$(STAMP) $(STAMPS)/0_views --inputs scripts/sram_views.py $(KIT_SRAM_VIEWS) --outputs $(SRAM_VIEWS) \
		-- $(PYTHON) scripts/sram_views.py $(VIEWS) $(KIT_SRAM_VIEWS)

synth: views
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@$(STAMP) $(STAMPS)/1_synth --log $(LOGS)/1_synth.log \
		--inputs $(RTL_FILES) $(SETUP) flow/lib/synth.tcl flow/lib/abc_delay.script $(KIT_FILES) $(SRAM_VIEWS) \
		--outputs $(RESULTS)/1_synth.v $(RESULTS)/1_unit_area.tcl -- yosys -c flow/lib/synth.tcl

scan: synth
	@$(STAMP) $(STAMPS)/2_scan --log $(LOGS)/2_scan.log \
		--inputs $(OPEN) flow/lib/scan_map.tcl $(RESULTS)/1_synth.v \
		--outputs $(RESULTS)/2_scan.odb -- $(OPENROAD) flow/lib/scan_map.tcl

floorplan: scan
	@$(STAMP) $(STAMPS)/3_floorplan --log $(LOGS)/3_floorplan.log \
		--inputs $(OPEN) flow/lib/floorplan.tcl flow/arf/floorplan.tcl $(RESULTS)/2_scan.odb $(RESULTS)/1_unit_area.tcl \
		--outputs $(RESULTS)/3_floorplan.odb $(RESULTS)/3_floorplan.def -- $(OPENROAD) flow/lib/floorplan.tcl

pins: floorplan
	@$(STAMP) $(STAMPS)/4_pins --log $(LOGS)/4_pins.log \
		--inputs $(OPEN) flow/lib/pins.tcl flow/arf/pins.tcl $(RESULTS)/3_floorplan.odb \
		--outputs $(RESULTS)/4_pins.odb -- $(OPENROAD) flow/lib/pins.tcl

pdn: pins
	@$(STAMP) $(STAMPS)/5_pdn --log $(LOGS)/5_pdn.log \
		--inputs $(OPEN) flow/lib/pdn.tcl flow/arf/pdn.tcl $(RESULTS)/4_pins.odb \
		--outputs $(RESULTS)/5_pdn.odb -- $(OPENROAD) flow/lib/pdn.tcl

global-place: pdn
	@$(STAMP) $(STAMPS)/6_global_place --log $(LOGS)/6_global_place.log \
		--inputs $(OPEN) flow/lib/global_place.tcl flow/lib/scan.tcl $(RESULTS)/5_pdn.odb \
		--outputs $(RESULTS)/6_global_place.odb $(RESULTS)/6_global_place.def $(RESULTS)/scan_chains.json \
		-- $(OPENROAD) flow/lib/global_place.tcl

resize: global-place
	@$(STAMP) $(STAMPS)/7_resize --log $(LOGS)/7_resize.log \
		--inputs $(OPEN) flow/lib/resize.tcl $(RESULTS)/6_global_place.odb \
		--outputs $(RESULTS)/7_resize.odb -- $(OPENROAD) flow/lib/resize.tcl

detail-place: resize
	@$(STAMP) $(STAMPS)/8_place --log $(LOGS)/8_place.log \
		--inputs $(OPEN) flow/lib/detail_place.tcl $(RESULTS)/7_resize.odb \
		--outputs $(RESULTS)/8_place.odb $(RESULTS)/8_place.def $(REPORTS)/8_place.txt \
		-- $(OPENROAD) flow/lib/detail_place.tcl
	@grep -E "^(wns|tns|moment|cells|cell_area|macro_area|utilization)" $(REPORTS)/8_place.txt

picture: detail-place
	@$(STAMP) $(STAMPS)/8_place_png --inputs scripts/layout_png.py scripts/check_floorplan.py $(RESULTS)/8_place.def \
		--outputs $(REPORTS)/arf_place.png \
		-- $(PYTHON_EXE) scripts/layout_png.py $(RESULTS)/8_place.def $(REPORTS)/arf_place.png --lef-dir $(PLATFORM)/lef

ir-estimate: detail-place
	@$(STAMP) $(STAMPS)/9_ir --log $(LOGS)/9_ir.log \
		--inputs $(OPEN) flow/lib/ir_estimate.tcl $(RESULTS)/8_place.def \
		--outputs $(REPORTS)/9_power.txt $(REPORTS)/9_ir_VDD.csv $(REPORTS)/9_ir_VSS.csv \
		-- $(OPENROAD) flow/lib/ir_estimate.tcl
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(LOGS)/9_ir.log

# synthesis through global placement, held to the flow's checks and to the early sign-off
ci-flow: flow-checks check-floorplan early-signoff

flow-checks: global-place
	@for sdc in $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		CHECK_ODB=$(RESULTS)/6_global_place.odb SDC_FILE=$$sdc $(OPENROAD) flow/lib/ci_checks.tcl > $(LOGS)/checks_$$mode.log 2>&1 \
			|| { grep -E "FAIL|Error" $(LOGS)/checks_$$mode.log; exit 1; }; \
		if grep -E "WARNING STA-[0-9]+.*not found" $(LOGS)/checks_$$mode.log; then \
			echo "flow-checks: $$sdc names an object that does not exist"; exit 1; fi; \
		grep "flow checks passed" $(LOGS)/checks_$$mode.log; \
	done

check-floorplan: global-place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/6_global_place.def --floorplan-def $(RESULTS)/3_floorplan.def \
		--chains $(RESULTS)/scan_chains.json --setup flow/arf/setup.tcl --lef-dir $(PLATFORM)/lef
	CHECK_PLACED_DEF=$(RESULTS)/6_global_place.def CHECK_FLOORPLAN_DEF=$(RESULTS)/3_floorplan.def \
		CHECK_CHAINS=$(RESULTS)/scan_chains.json CHECK_LEF_DIR=$(PLATFORM)/lef $(PYTHON) tests/check_floorplan_cases.py

check-placed: detail-place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/8_place.def --floorplan-def $(RESULTS)/3_floorplan.def \
		--chains $(RESULTS)/scan_chains.json --setup flow/arf/setup.tcl --lef-dir $(PLATFORM)/lef --legal

early-signoff: global-place
	signoff run signoff/arf.toml --early $(RESULTS)/6_global_place.odb

clean-flow:
	rm -rf $(WORK)

# verification
SIGNOFF_JOBS ?= 8
PYTEST := /usr/bin/python3 -m pytest
VECTOR_CHECK := build/vectors-check

.PHONY: ci model-test vectors-check unit xprop signoff-ci

ci: model-test vectors-check unit xprop signoff-ci ci-flow

model-test:
	$(PYTEST) -q tests/test_model.py

vectors-check:
	rm -rf $(VECTOR_CHECK)
	mkdir -p $(VECTOR_CHECK)/tests/cases
	cp -r model $(VECTOR_CHECK)/
	cd $(VECTOR_CHECK) && $(PYTHON) model/gen_vectors.py > /dev/null
	@for run in $(VECTOR_CHECK)/tests/cases/*; do \
		diff -r -q $$run tests/cases/$$(basename $$run) || { echo "vectors-check: tests/cases/$$(basename $$run) differs from model/gen_vectors.py"; exit 1; }; \
	done
	@echo "vectors-check: committed vectors match the generator"

unit:
	$(PYTHON) tests/unit/run.py

xprop:
	$(PYTHON) scripts/xprop_check.py

signoff-ci:
	signoff run signoff/arf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci
