DESIGN := arf
NUM_THREADS ?= 8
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

.PHONY: flow place views synth scan floorplan pins pdn global-place spares resize detail-place picture ir-estimate check-placed \
	cts global-route congestion-map detail-route route-extract eco final-extract timing worst-paths gds final-picture summary handoff signoff \
	ci-flow flow-checks check-floorplan early-signoff clean-flow

flow: place gds timing worst-paths final-picture summary

place: detail-place picture ir-estimate check-placed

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

# spare cells, fixed after the scan stitch and before legalization
spares: global-place
	@$(STAMP) $(STAMPS)/6_spares --log $(LOGS)/6_spares.log \
		--inputs $(OPEN) flow/lib/spares.tcl flow/lib/clock.tcl $(RESULTS)/6_global_place.odb \
		--outputs $(RESULTS)/6_spares.odb $(RESULTS)/spares.json -- $(OPENROAD) flow/lib/spares.tcl
	@grep "^spares:" $(LOGS)/6_spares.log | tail -3

resize: spares
	@$(STAMP) $(STAMPS)/7_resize --log $(LOGS)/7_resize.log \
		--inputs $(OPEN) flow/lib/resize.tcl $(RESULTS)/6_spares.odb \
		--outputs $(RESULTS)/7_resize.odb -- $(OPENROAD) flow/lib/resize.tcl

detail-place: resize
	@$(STAMP) $(STAMPS)/8_place --log $(LOGS)/8_place.log \
		--inputs $(OPEN) flow/lib/detail_place.tcl $(RESULTS)/7_resize.odb \
		--outputs $(RESULTS)/8_place.odb $(RESULTS)/8_place.def $(REPORTS)/8_place.txt \
		-- $(OPENROAD) flow/lib/detail_place.tcl
	@grep -E "^(wns|tns|moment|cells|cell_area|macro_area|utilization)" $(REPORTS)/8_place.txt

cts: detail-place
	@$(STAMP) $(STAMPS)/10_cts --log $(LOGS)/10_cts.log \
		--inputs $(OPEN) flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/scan_enable.tcl flow/lib/reports.tcl flow/arf/clock.tcl $(RESULTS)/8_place.odb \
		--outputs $(RESULTS)/10_cts.odb $(REPORTS)/10_cts.txt -- $(OPENROAD) flow/lib/cts.tcl
	@grep -E "^(wns|tns|hold|moment|sram)|^clock trees" $(REPORTS)/10_cts.txt

# power of the tree stage at the typical corner with the workload activity of a sign-off run, an
# early figure for judging a tree
TREE_ACTIVITY ?= build/signoff/arf/activity/activity.tcl

.PHONY: tree-power
tree-power: cts
	@test -f $(TREE_ACTIVITY) || { echo "tree-power: no activity file $(TREE_ACTIVITY)"; exit 1; }
	@TREE_ODB=$(RESULTS)/10_cts.odb TREE_ACTIVITY=$(TREE_ACTIVITY) $(OPENROAD) scripts/tree_power.tcl \
		> $(REPORTS)/10_tree_power.txt || { tail -5 $(REPORTS)/10_tree_power.txt; exit 1; }
	@grep -E "^(Clock|Sequential|Combinational|Macro|Total) |^clock_" $(REPORTS)/10_tree_power.txt

# detailed routing starts only from a global route without overflow and with setup nearly met
global-route: cts
	@$(STAMP) $(STAMPS)/11_global_route --log $(LOGS)/11_global_route.log \
		--inputs $(OPEN) flow/lib/global_route.tcl flow/lib/clock.tcl flow/lib/reports.tcl $(RESULTS)/10_cts.odb \
		--outputs $(RESULTS)/11_global_route.odb $(REPORTS)/11_global_route.txt -- $(OPENROAD) flow/lib/global_route.tcl
	@grep -E "^(wns|tns|hold|moment|sram|overflow)" $(REPORTS)/11_global_route.txt

# the routing congestion map, drawn before detailed routing; the heat map is filled only with the GUI
congestion-map: global-route
	@QT_QPA_PLATFORM=offscreen $(STAMP) $(STAMPS)/11_congestion --log $(LOGS)/11_congestion.log \
		--inputs $(OPEN) flow/lib/congestion.tcl $(RESULTS)/11_global_route.odb \
		--outputs $(REPORTS)/11_congestion.csv -- openroad -no_init -gui flow/lib/congestion.tcl
	@$(STAMP) $(STAMPS)/11_congestion_png --inputs scripts/layout_png.py $(REPORTS)/11_congestion.csv \
		--outputs $(REPORTS)/arf_congestion.png \
		-- $(PYTHON_EXE) scripts/layout_png.py $(REPORTS)/11_congestion.csv $(REPORTS)/arf_congestion.png

detail-route: global-route congestion-map
	@$(STAMP) $(STAMPS)/12_route --log $(LOGS)/12_route.log \
		--inputs $(OPEN) flow/lib/detail_route.tcl $(RESULTS)/11_global_route.odb \
		--outputs $(RESULTS)/12_route.odb $(RESULTS)/12_route.def $(REPORTS)/12_route.txt -- $(OPENROAD) flow/lib/detail_route.tcl
	@grep -E "^(router|antenna)" $(REPORTS)/12_route.txt

route-extract: detail-route
	@EXTRACT_ODB=$(RESULTS)/12_route.odb $(STAMP) $(STAMPS)/13_route_extract --log $(LOGS)/13_route_extract.log \
		--inputs $(OPEN) flow/lib/extract.tcl $(RESULTS)/12_route.odb \
		--outputs $(RESULTS)/12_route_slow.spef $(RESULTS)/12_route_fast.spef -- $(OPENROAD) flow/lib/extract.tcl

# three rounds of repair on the routed block, each from parasitics extracted after the one before.
# The rerouting of the second round can still cost setup (release-1.1's first start: +0.004 ns
# before it, -0.219 ns after), so a third round follows.
eco: route-extract
	@ECO_START=12_route ECO_END=14_eco $(STAMP) $(STAMPS)/14_eco --log $(LOGS)/14_eco.log \
		--inputs $(OPEN) flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/reports.tcl flow/arf/eco.tcl $(RESULTS)/12_route.odb \
			$(RESULTS)/12_route_slow.spef $(RESULTS)/12_route_fast.spef \
		--outputs $(RESULTS)/14_eco.odb $(RESULTS)/14_eco.def $(RESULTS)/14_eco.v -- $(OPENROAD) flow/lib/eco.tcl
	@grep "^eco:" $(LOGS)/14_eco.log
	@EXTRACT_ODB=$(RESULTS)/14_eco.odb $(STAMP) $(STAMPS)/14_eco_extract --log $(LOGS)/14_eco_extract.log \
		--inputs $(OPEN) flow/lib/extract.tcl $(RESULTS)/14_eco.odb \
		--outputs $(RESULTS)/14_eco_slow.spef $(RESULTS)/14_eco_fast.spef -- $(OPENROAD) flow/lib/extract.tcl
	@ECO_START=14_eco ECO_END=15_eco $(STAMP) $(STAMPS)/15_eco --log $(LOGS)/15_eco.log \
		--inputs $(OPEN) flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/reports.tcl flow/arf/eco.tcl $(RESULTS)/14_eco.odb \
			$(RESULTS)/14_eco_slow.spef $(RESULTS)/14_eco_fast.spef \
		--outputs $(RESULTS)/15_eco.odb $(RESULTS)/15_eco.def $(RESULTS)/15_eco.v -- $(OPENROAD) flow/lib/eco.tcl
	@grep "^eco:" $(LOGS)/15_eco.log
	@EXTRACT_ODB=$(RESULTS)/15_eco.odb $(STAMP) $(STAMPS)/15_eco_extract --log $(LOGS)/15_eco_extract.log \
		--inputs $(OPEN) flow/lib/extract.tcl $(RESULTS)/15_eco.odb \
		--outputs $(RESULTS)/15_eco_slow.spef $(RESULTS)/15_eco_fast.spef -- $(OPENROAD) flow/lib/extract.tcl
	@ECO_START=15_eco ECO_END=final $(STAMP) $(STAMPS)/16_eco --log $(LOGS)/16_eco.log \
		--inputs $(OPEN) flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/reports.tcl flow/arf/eco.tcl $(RESULTS)/15_eco.odb \
			$(RESULTS)/15_eco_slow.spef $(RESULTS)/15_eco_fast.spef \
		--outputs $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v -- $(OPENROAD) flow/lib/eco.tcl
	@grep "^eco:" $(LOGS)/16_eco.log

final-extract: eco
	@EXTRACT_ODB=$(RESULTS)/final.odb $(STAMP) $(STAMPS)/16_final_extract --log $(LOGS)/16_final_extract.log \
		--inputs $(OPEN) flow/lib/extract.tcl $(RESULTS)/final.odb \
		--outputs $(RESULTS)/final_slow.spef $(RESULTS)/final_fast.spef -- $(OPENROAD) flow/lib/extract.tcl

# setup and hold in each mode at both corners, from the extracted parasitics
timing: final-extract
	@for sdc in $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		TIMING_ODB=$(RESULTS)/final.odb TIMING_REPORT=$(REPORTS)/17_timing_$$mode.txt SDC_FILE=$$sdc \
			$(STAMP) $(STAMPS)/17_timing_$$mode --log $(LOGS)/17_timing_$$mode.log \
			--inputs $(OPEN) flow/lib/timing.tcl flow/lib/reports.tcl $(RESULTS)/final.odb \
				$(RESULTS)/final_slow.spef $(RESULTS)/final_fast.spef \
			--outputs $(REPORTS)/17_timing_$$mode.txt -- $(OPENROAD) flow/lib/timing.tcl || exit 1; \
		grep -E "^(mode|wns|tns|hold|moment|sram)|^clock trees" $(REPORTS)/17_timing_$$mode.txt; \
	done

# the worst setup path of each path group and the worst hold path, slow corner, func mode
worst-paths: final-extract
	@$(STAMP) $(STAMPS)/18_worst_paths --log $(LOGS)/18_worst_paths.log \
		--inputs $(OPEN) flow/lib/worst_paths.tcl $(RESULTS)/final.odb $(RESULTS)/final_slow.spef \
		--outputs $(REPORTS)/18_worst_paths.txt -- $(OPENROAD) flow/lib/worst_paths.tcl
	@grep "^limits the clock" $(REPORTS)/18_worst_paths.txt

KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM)/gds/$(macro).gds)
# the SRAM GDS files hold empty placeholders for their bit cells' abstracts
SRAM_PLACEHOLDERS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: eco
	@$(STAMP) $(STAMPS)/18_gds --log $(LOGS)/18_gds.log \
		--inputs flow/lib/stream_gds.py $(RESULTS)/final.def $(KIT_GDS) $(MACRO_LEFS) $(KIT_FILES) \
		--outputs $(RESULTS)/final.gds \
		-- $(PYTHON_EXE) flow/lib/stream_gds.py $(RESULTS)/final.def $(RESULTS)/final.gds --top $(DESIGN) \
			--tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
			--lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
			--gds $(KIT_GDS) --allow-empty '$(SRAM_PLACEHOLDERS)'

final-picture: gds
	@$(STAMP) $(STAMPS)/18_gds_png --inputs scripts/layout_png.py $(RESULTS)/final.gds $(RESULTS)/spares.json \
		--outputs $(REPORTS)/arf_final.png \
		-- $(PYTHON_EXE) scripts/layout_png.py $(RESULTS)/final.gds $(REPORTS)/arf_final.png \
			--layer-properties $(PLATFORM)/sg13g2.lyp --spares $(RESULTS)/spares.json

# pins, rows, outline and macros of a released database, the start of the next release's frozen
# check. signoff/arf_release_1_0_pins.def was made from release 1.0 (make signoff at commit 0982323)
# by: make frozen-def FROZEN_DEF=signoff/arf_release_1_0_pins.def FROZEN_SOURCE="the final database of
# release 1.0 (make signoff at commit 0982323, released as 46455ef)"
FROZEN_ODB ?= $(RESULTS)/final.odb
FROZEN_DEF ?= build/frozen.def
FROZEN_SOURCE ?= $(FROZEN_ODB)

.PHONY: frozen-def
frozen-def:
	FROZEN_ODB=$(FROZEN_ODB) FROZEN_DEF=$(FROZEN_DEF).tmp $(OPENROAD) scripts/frozen_def.tcl
	{ echo "# generated by scripts/frozen_def.tcl from $(FROZEN_SOURCE)"; cat $(FROZEN_DEF).tmp; } > $(FROZEN_DEF)
	rm -f $(FROZEN_DEF).tmp

# the metal-only ECO on the spare cells, rehearsed on a routed database with the logically neutral
# change list that eco/rehearsal.tcl writes from it. The base folder is only read.
ECO_BASE ?= $(RESULTS)
ECO_DIR ?= build/eco-rehearsal
ECO_ODB ?= $(ECO_BASE)/final.odb
ECO_VIEWS ?= $(ECO_BASE)/../views
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_OPEN := $(SETUP) flow/lib/open.tcl eco/spares.tcl $(MODE_SDC) $(KIT_FILES) $(MACRO_LEFS) \
	$(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(SRAM_VIEWS))
ECO_LIST ?= $(ECO_RESULTS)/changes.txt
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) VIEWS_DIR=$(ECO_VIEWS) \
	ECO_ODB=$(ECO_ODB) ECO_CHANGES=$(ECO_LIST)

.PHONY: eco-rehearsal eco-apply
eco-rehearsal:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@$(ECO_ENV) $(STAMP) $(ECO_STAMPS)/1_changes --log $(ECO_LOGS)/1_changes.log \
		--inputs $(ECO_OPEN) eco/rehearsal.tcl $(ECO_ODB) $(basename $(ECO_ODB))_slow.spef $(basename $(ECO_ODB))_fast.spef \
			$(dir $(ECO_ODB))spares.json \
		--outputs $(ECO_RESULTS)/changes.txt -- $(OPENROAD) eco/rehearsal.tcl
	@grep "^rehearsal:" $(ECO_LOGS)/1_changes.log
	@$(MAKE) --no-print-directory eco-apply ECO_LIST=$(ECO_RESULTS)/changes.txt

# the change list ECO_LIST on the base database, then extraction, timing of the rerouted nets before
# and after, and GDS
eco-apply:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@$(ECO_ENV) $(STAMP) $(ECO_STAMPS)/2_eco --log $(ECO_LOGS)/2_eco.log \
		--inputs $(ECO_OPEN) eco/eco.tcl flow/lib/scan.tcl $(ECO_ODB) $(dir $(ECO_ODB))spares.json \
			$(dir $(ECO_ODB))scan_chains.json $(ECO_LIST) \
		--outputs $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/rerouted_nets.txt \
			$(ECO_RESULTS)/scan_chains.json $(ECO_REPORTS)/eco.txt \
		-- $(OPENROAD) eco/eco.tcl
	@grep "^eco:" $(ECO_LOGS)/2_eco.log
	@$(ECO_ENV) EXTRACT_ODB=$(ECO_RESULTS)/final.odb $(STAMP) $(ECO_STAMPS)/3_extract --log $(ECO_LOGS)/3_extract.log \
		--inputs $(ECO_OPEN) flow/lib/extract.tcl $(ECO_RESULTS)/final.odb \
		--outputs $(ECO_RESULTS)/final_slow.spef $(ECO_RESULTS)/final_fast.spef -- $(OPENROAD) flow/lib/extract.tcl
	@$(ECO_ENV) ECO_TIMING_ODB=$(ECO_ODB) ECO_TIMING_NETS=$(ECO_RESULTS)/rerouted_nets.txt \
		ECO_TIMING_REPORT=$(ECO_REPORTS)/timing_before.txt $(STAMP) $(ECO_STAMPS)/4_timing_before --log $(ECO_LOGS)/4_timing_before.log \
		--inputs $(ECO_OPEN) flow/lib/reports.tcl eco/timing.tcl $(ECO_ODB) $(basename $(ECO_ODB))_slow.spef \
			$(basename $(ECO_ODB))_fast.spef $(ECO_RESULTS)/rerouted_nets.txt \
		--outputs $(ECO_REPORTS)/timing_before.txt -- $(OPENROAD) eco/timing.tcl
	@$(ECO_ENV) ECO_TIMING_ODB=$(ECO_RESULTS)/final.odb ECO_TIMING_NETS=$(ECO_RESULTS)/rerouted_nets.txt \
		ECO_TIMING_REPORT=$(ECO_REPORTS)/timing_after.txt $(STAMP) $(ECO_STAMPS)/4_timing_after --log $(ECO_LOGS)/4_timing_after.log \
		--inputs $(ECO_OPEN) flow/lib/reports.tcl eco/timing.tcl $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final_slow.spef \
			$(ECO_RESULTS)/final_fast.spef $(ECO_RESULTS)/rerouted_nets.txt \
		--outputs $(ECO_REPORTS)/timing_after.txt -- $(OPENROAD) eco/timing.tcl
	@$(STAMP) $(ECO_STAMPS)/5_gds --log $(ECO_LOGS)/5_gds.log \
		--inputs flow/lib/stream_gds.py $(ECO_RESULTS)/final.def $(KIT_GDS) $(MACRO_LEFS) $(KIT_FILES) \
		--outputs $(ECO_RESULTS)/final.gds \
		-- $(PYTHON_EXE) flow/lib/stream_gds.py $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds --top $(DESIGN) \
			--tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
			--lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
			--gds $(KIT_GDS) --allow-empty '$(SRAM_PLACEHOLDERS)'
	@grep -E "^(nets_added|spare_pins_connected|load_pins_moved|spare_diodes|nets_rerouted|spare_flops_stitched)" $(ECO_REPORTS)/eco.txt
	@grep -H -E "^(wns|tns|hold|moment|sram)" $(ECO_REPORTS)/timing_before.txt $(ECO_REPORTS)/timing_after.txt \
		| sed 's|$(ECO_REPORTS)/||'

# power at the operating rate on the final netlist, with the sign-off's engine, views and parasitics;
# the flow and that sign-off's power check are run first where the build folder lacks them
POWER_SIGNOFF ?= build/signoff/arf
POWER_DIR ?= build/power-rate

.PHONY: power-rate power-rate-ci
power-rate:
	@test -f $(RESULTS)/final.v || $(MAKE) --no-print-directory flow
	@test -f $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef -a -f $(POWER_SIGNOFF)/power/ports.sdc || \
		signoff run signoff/arf.toml --only power -D results=$(RESULTS) --out $(POWER_SIGNOFF) -j $(SIGNOFF_JOBS)
	$(PYTHON) scripts/power_rate.py measure --netlist $(RESULTS)/final.v --source . \
		--signoff $(POWER_SIGNOFF) --out $(POWER_DIR) --threads $(NUM_THREADS)

# the measurement bench on the RTL for one frame of each cadence, the breakdown's own test, and the
# script's bad inputs, each of which must be refused
power-rate-ci:
	$(PYTHON) scripts/power_rate.py rtl --source . --out build/power-rate-ci --frames 1
	$(PYTHON) tests/power/test_power_breakdown.py
	$(PYTHON) scripts/power_rate.py cases --out build/power-rate-cases

# power before routing: the measurement bench for one frame and the idle window on the synthesis
# netlist without wires, or on the tree stage with wires estimated from its placement, each window
# with the engine at the typical corner, and the idle list
POWER_STAGE_DIR ?= build/power-stage

.PHONY: power-synth power-tree power-idle-case
power-synth: synth
	$(PYTHON) scripts/power_rate.py stage --netlist $(RESULTS)/1_synth.v --source . --out $(POWER_STAGE_DIR)/synth \
		--threads $(NUM_THREADS)

power-tree: cts
	@mkdir -p $(POWER_STAGE_DIR)/tree
	@STAGE_ODB=$(RESULTS)/10_cts.odb STAGE_NETLIST=$(POWER_STAGE_DIR)/tree/10_cts.v $(OPENROAD) scripts/stage_netlist.tcl \
		> $(POWER_STAGE_DIR)/tree/netlist.log 2>&1 || { tail -3 $(POWER_STAGE_DIR)/tree/netlist.log; exit 1; }
	$(PYTHON) scripts/power_rate.py stage --netlist $(POWER_STAGE_DIR)/tree/10_cts.v --odb $(RESULTS)/10_cts.odb \
		--source . --out $(POWER_STAGE_DIR)/tree --threads $(NUM_THREADS)

# a clock gate of the synthesis netlist held open changes no output, so the idle list must refuse it
POWER_IDLE_CASE_DIR ?= build/power-idle-case

power-idle-case: synth
	$(PYTHON) scripts/power_rate.py idle-case --netlist $(RESULTS)/1_synth.v --out $(POWER_IDLE_CASE_DIR) \
		--threads $(NUM_THREADS)

# change lists that the ECO stage must refuse, each for its own reason, and one that it must accept
.PHONY: eco-cases
eco-cases:
	$(PYTHON) tests/eco/run_cases.py --base $(ECO_BASE) --views $(ECO_VIEWS) --out build/eco-cases

# the figures of every stage in one file
summary: timing
	@grep -H -E "^(wns|tns|hold|moment|sram|overflow|router|antenna|cells|cell_area|utilization)|^clock trees|registers, insertion" \
		$(REPORTS)/8_place.txt $(REPORTS)/10_cts.txt $(REPORTS)/11_global_route.txt $(REPORTS)/12_route.txt \
		$(REPORTS)/17_timing_arf_func.txt $(REPORTS)/17_timing_arf_shift.txt | sed 's|$(REPORTS)/||' > $(REPORTS)/summary.txt

# hand-off views: constraints resolved to numbers, then each Liberty view from a session with its
# corner alone
HANDOFF ?= build/handoff

handoff: gds timing
	@mkdir -p $(HANDOFF)
	@for corner in slow fast; do \
		for sdc in $(MODE_SDC); do \
			mode=$$(basename $$sdc .sdc); \
			VIEW_CORNER=$$corner SDC_FILE=$$sdc HANDOFF_DIR=$(HANDOFF) $(STAMP) $(STAMPS)/19_sdc_$${mode}_$$corner \
				--log $(LOGS)/19_sdc_$${mode}_$$corner.log \
				--inputs $(OPEN) flow/lib/handoff_sdc.tcl $(RESULTS)/final.odb $(RESULTS)/final_$$corner.spef \
				--outputs $(HANDOFF)/$${mode}_$$corner.sdc -- $(OPENROAD) flow/lib/handoff_sdc.tcl || exit 1; \
		done; \
		VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(STAMP) $(STAMPS)/19_view_$$corner --log $(LOGS)/19_view_$$corner.log \
			--inputs $(OPEN) flow/lib/timing_view.tcl $(RESULTS)/final.odb $(RESULTS)/final_$$corner.spef \
				$(HANDOFF)/$(DESIGN)_func_$$corner.sdc \
			--outputs $(HANDOFF)/$(DESIGN)_$$corner.lib -- $(OPENROAD) flow/lib/timing_view.tcl || exit 1; \
	done
	@HANDOFF_DIR=$(HANDOFF) $(STAMP) $(STAMPS)/19_abstract --log $(LOGS)/19_abstract.log \
		--inputs $(OPEN) flow/lib/abstract.tcl $(RESULTS)/final.odb \
		--outputs $(HANDOFF)/$(DESIGN).lef -- $(OPENROAD) flow/lib/abstract.tcl
	@LOOP_REPORT=$(HANDOFF)/$(DESIGN)_loop_slow.txt $(STAMP) $(STAMPS)/19_loop --log $(LOGS)/19_loop.log \
		--inputs $(OPEN) flow/lib/loop_report.tcl $(RESULTS)/final.odb $(RESULTS)/final_slow.spef \
		--outputs $(HANDOFF)/$(DESIGN)_loop_slow.txt -- $(OPENROAD) flow/lib/loop_report.tcl
	cp $(RESULTS)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(RESULTS)/final_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(RESULTS)/final_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	cp $(REPORTS)/17_timing_arf_func.txt $(HANDOFF)/

# the whole flow from a clean checkout, then sign-off, the project's own checks and the power at the
# operating rate on its database. Every part runs even after one of them has failed, and the target
# fails at the end. The output goes to build/signoff.log.
signoff: flow handoff
	@mkdir -p build
	@( failed=""; \
	signoff run signoff/arf.toml -D results=$(RESULTS) --out build/signoff/arf -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	for target in checks check-handoff xprop power-rate; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "$$failed" > build/signoff.failed ) > build/signoff.log 2>&1; \
	grep -h -E "^SIGNOFF |^checks: |^check-handoff|^xprop_check: (PASS|FAIL)|^power_rate|^make.*Error" build/signoff.log; \
	failed="$$(cat build/signoff.failed 2>/dev/null || echo ' all')"; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL $$failed (build/signoff.log)"; exit 1; fi; \
	echo "make signoff: every part ran; the sign-off verdict is the SIGNOFF line above"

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
ci-flow: flow-checks check-floorplan early-signoff spares power-idle-case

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

.PHONY: ci model-test vectors-check unit xprop proofs signoff-ci

ci: model-test vectors-check unit xprop proofs saturated-mutants signoff-ci power-rate-ci ci-flow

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

# each proof in formal/ must pass, and its reachable copy must fail
proofs:
	$(PYTHON) scripts/run_proofs.py --work build/proofs

# the saturation status mutants, each of which the bench must catch, and the runner's bad inputs
MUTANT_JOBS ?= 8

.PHONY: saturated-mutants
saturated-mutants:
	$(PYTHON) scripts/run_mutants.py --mutants tests/mutants/saturated.toml --cases --cores $(MUTANT_JOBS) --jobs $(MUTANT_JOBS) \
		--out build/saturated-mutants

signoff-ci:
	signoff run signoff/arf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci

include checks.mk
