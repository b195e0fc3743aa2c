# OWN CHECKS
CHECK_BUILD ?= $(or $(BUILD),build/scc)
CHECK_DIR ?= $(CHECK_BUILD)/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

SCAN_NETLIST ?= $(or $(FINAL_NETLIST),$(CHECK_BUILD)/6_final.v)
SCAN_CHAINS_REPORT ?= $(CHECK_BUILD)/reports/scan_chains.txt
FOUR_STATE_DESIGN ?= $(or $(DESIGN_JSON),design.json)
TARGETS_DB ?= $(CHECK_BUILD)/6_final.odb
FLOORPLAN_DB ?= $(dir $(TARGETS_DB))2_1_floorplan.odb
BENCH_REPORT ?= build/signoff/scc/report.json

.PHONY: scan_shift_sim four_state_sim targets

scan_shift_sim:
	$(CHECK_PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) \
	    --chains-report $(SCAN_CHAINS_REPORT) --work $(CHECK_DIR)/scan_shift

four_state_sim:
	$(CHECK_PYTHON) scripts/four_state_sim.py --design $(FOUR_STATE_DESIGN) --work $(CHECK_DIR)/four_state

targets:
	@mkdir -p $(CHECK_DIR)
	TARGETS_DB=$(TARGETS_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) BENCH_REPORT=$(BENCH_REPORT) \
	    openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(CHECK_DIR)/targets.log scripts/targets.tcl
