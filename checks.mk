CHECK_RESULTS ?= $(RESULTS)
CHECK_ODB ?= $(CHECK_RESULTS)/final.odb
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.json

# A metal-only ECO writes only its final database, so the stages before it and the flow's records are read from
# its base. CHECK_CHANGES names the ECO's change list, which the spare, scan and clock tree checks then follow.
CHECK_BASE_RESULTS ?= $(CHECK_RESULTS)
CHECK_CHANGES ?=
CHECK_PLACED_ODB ?= $(CHECK_BASE_RESULTS)/8_place.odb
CHECK_FLOORPLAN_ODB ?= $(CHECK_BASE_RESULTS)/3_floorplan.odb
CHECK_SPARES ?= $(CHECK_BASE_RESULTS)/spares.json
CHECK_CHANGES_OPTION = $(if $(CHECK_CHANGES),--changes $(CHECK_CHANGES))
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3
CHECKS_DIR ?= build/checks
CHECK_TARGETS := check-scan check-scan-enable check-stim check-loop check-clock-trees check-util check-spares

.PHONY: checks $(CHECK_TARGETS) check-cases

# every check runs, then the target fails if any of them failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(CHECK_TARGETS)"

check-scan:
	$(CHECK_PYTHON) scripts/check_scan.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) $(CHECK_CHANGES_OPTION) \
		--threads $(CHECK_THREADS) --out $(CHECKS_DIR)/scan

# stages held to the test port trees planned at clock tree synthesis
SCAN_ENABLE_STAGES := 10_cts 11_global_route 12_route 14_eco 15_eco final

check-scan-enable:
	$(CHECK_PYTHON) scripts/check_scan_enable.py --odb $(CHECK_ODB) \
		--spef slow=$(CHECK_RESULTS)/final_slow.spef --spef fast=$(CHECK_RESULTS)/final_fast.spef \
		$(foreach stage,$(SCAN_ENABLE_STAGES),--stage $(stage)=$(CHECK_BASE_RESULTS)/$(stage).odb) \
		--threads $(CHECK_THREADS) --out $(CHECKS_DIR)/scan_enable

check-stim:
	$(CHECK_PYTHON) scripts/check_stim.py --odb $(CHECK_ODB) --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/stim

check-loop:
	$(CHECK_PYTHON) scripts/check_loop.py --odb $(CHECK_ODB) --sdc constraints/arf_func.sdc \
		--spef $(CHECK_RESULTS)/final_slow.spef --require-extracted --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/loop

check-clock-trees:
	$(CHECK_PYTHON) scripts/check_clock_trees.py --odb $(CHECK_ODB) \
		--sdc func=constraints/arf_func.sdc --sdc shift=constraints/arf_shift.sdc \
		--spef slow=$(CHECK_RESULTS)/final_slow.spef --spef fast=$(CHECK_RESULTS)/final_fast.spef --require-extracted \
		$(CHECK_CHANGES_OPTION) --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/clock_trees

check-util:
	$(CHECK_PYTHON) scripts/check_util.py --odb $(CHECK_FLOORPLAN_ODB) --out $(CHECKS_DIR)/util

check-spares:
	$(CHECK_PYTHON) scripts/check_spares.py --odb $(CHECK_ODB) --record $(CHECK_SPARES) $(CHECK_CHANGES_OPTION) \
		--threads $(CHECK_THREADS) --out $(CHECKS_DIR)/spares

# the checks on deliberately bad inputs, each of which must fail
check-cases:
	$(CHECK_PYTHON) scripts/check_cases.py --odb $(CHECK_ODB) --placed $(CHECK_PLACED_ODB) \
		--floorplan $(CHECK_FLOORPLAN_ODB) --chains $(CHECK_CHAINS) --spares $(CHECK_SPARES) --threads $(CHECK_THREADS) \
		--out $(CHECKS_DIR)/cases

CHECK_HANDOFF ?= build/handoff

.PHONY: check-handoff check-handoff-sdc check-handoff-cases

# the views on their own, then their functional constraints against constraints/ on the final database
check-handoff:
	@status=0; \
	PYTHON_EXE=$(PYTHON_EXE) $(CHECK_PYTHON) scripts/check_handoff.py --handoff $(CHECK_HANDOFF) \
		--out $(CHECKS_DIR)/handoff || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc || status=1; \
	exit $$status

# each mode at both corners
check-handoff-sdc:
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(CHECK_PYTHON) scripts/check_handoff_sdc.py --odb $(CHECK_ODB) --corner $$corner \
				--spef $(CHECK_RESULTS)/final_$$corner.spef --sdc constraints/arf_$$mode.sdc \
				--handoff-sdc $(CHECK_HANDOFF)/arf_$${mode}_$$corner.sdc --views $(VIEWS) --threads $(CHECK_THREADS) \
				--out $(CHECKS_DIR)/handoff_sdc/$${mode}_$$corner || status=1; \
		done; \
	done; \
	exit $$status

# bad copies of the hand-off views, each of which must fail for its own reason
check-handoff-cases:
	PYTHON_EXE=$(PYTHON_EXE) $(CHECK_PYTHON) tests/handoff/run_cases.py --handoff $(CHECK_HANDOFF) \
		--odb $(CHECK_ODB) --spef $(CHECK_RESULTS)/final_slow.spef --views $(VIEWS) --jobs $(CHECK_THREADS) \
		--out $(CHECKS_DIR)/handoff_cases
