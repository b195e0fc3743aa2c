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

.PHONY: scan_shift_sim four_state_sim targets sram_pin_slew

scan_shift_sim:
	$(CHECK_PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) \
	    --chains-report $(SCAN_CHAINS_REPORT) --work $(CHECK_DIR)/scan_shift

four_state_sim:
	$(CHECK_PYTHON) scripts/four_state_sim.py --design $(FOUR_STATE_DESIGN) --work $(CHECK_DIR)/four_state

targets:
	@mkdir -p $(CHECK_DIR)
	TARGETS_DB=$(TARGETS_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) BENCH_REPORT=$(BENCH_REPORT) \
	    openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(CHECK_DIR)/targets.log scripts/targets.tcl

# The SRAM address and mask pins against their own slew limit at ss, tt and
# ff, on a routed database and the parasitics of each corner (the typical
# corner's come with the hand-off views). One session per corner.
SLEW_STEM ?= $(CHECK_BUILD)/6_final
SLEW_VIEWS ?= views
SRAM_SLEW_LIMIT_NS ?= 0.045
sram_pin_slew: $(SLEW_VIEWS)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	for view in ss_100C_1v60:slow:$(SLOW_LIB) tt_025C_1v80:typical:$(TYPICAL_LIB) ff_n40C_1v95:fast:$(FAST_LIB); do \
	    name=$${view%%:*}; rest=$${view#*:}; extract=$${rest%%:*}; \
	    SLEW_CORNER=$$name SLEW_DB=$(SLEW_STEM).odb SLEW_SPEF=$(SLEW_STEM)_$$extract.spef SLEW_LIB=$${rest#*:} \
	    SRAM_LIB_KIT=$(SRAM_LIB_KIT) FUNC_SDC=$(FUNC_SDC) SRAM_SLEW_LIMIT_NS=$(SRAM_SLEW_LIMIT_NS) \
	    SLEW_REPORT=$(CHECK_DIR)/sram_pin_slew_$$name.txt \
	    openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(CHECK_DIR)/sram_pin_slew_$$name.log \
	        scripts/sram_pin_slew.tcl || status=1; \
	done; \
	exit $$status
