# ECO REVISION
# The ECO runs on the routed base database. Its sources are a patched copy of
# rtl/ and tb/, and everything it writes stays in ECO_BUILD.
ECO_BASE ?= $(BUILD)
ECO_BUILD ?= build/scc_eco
ECO_PATCHES ?= $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SRC = $(ECO_BUILD)/src
ECO_VIEWS = $(ECO_BASE)/views
ECO_LOG_DIR = $(ECO_BUILD)/logs
ECO_REPORT_DIR = $(ECO_BUILD)/reports
ECO_STAMP_DIR = $(ECO_BUILD)/stamps
ECO_THREADS ?= 6

.PHONY: eco_src eco_synth eco eco_signoff
eco_src: $(ECO_SRC)/design.json
eco_synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/7_eco.gds

# SOURCES
# Paths in design.json count from the project's root, so the copy names its
# own files under ECO_SRC and keeps the rest (specification, constraints).
define eco_design_json
import json, os, sys
folder = sys.argv[1]
path = os.path.join(folder, "design.json")
design = json.load(open(path))
def moved(name):
    return os.path.join(folder, name) if os.path.isfile(os.path.join(folder, name)) else name
for table, key in ((design, "files"), (design, "inc"), (design["bench"], "files"), (design["bench"], "inc"), (design["bench"], "data")):
    table[key] = [moved(name) for name in table.get(key) or []]
if design.get("model"):
    design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
endef
export eco_design_json

$(ECO_SRC)/design.json: $(DESIGN_JSON) $(wildcard rtl/* tb/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cp $(DESIGN_JSON) $(ECO_SRC)/design.json
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -i $(abspath $(patch)) &&) true
	python3 -c "$$eco_design_json" $(ECO_SRC)

eco_rtl_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

# CONTENT STAMPS
# As in the Makefile: $(1) stamp, $(2) files, $(3) settings. The files are
# named at run time, since the copy of the sources is made by a rule.
define eco_stamp
$(ECO_STAMP_DIR)/$(1): FORCE $(ECO_SRC)/design.json | $(filter $(ECO_BUILD)/% $(ECO_BASE)/%,$(2))
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco_stamp,synth,$$(eco_rtl_files) flow/synth.tcl $(ECO_VIEWS)/$(SRAM).lib,$(LANES) $(SLOW_LIB) $(SYNTH_DONT_USE) $(CLOCK_PERIOD_PS)))
$(eval $(call eco_stamp,eco,$(ECO_BASE)/6_final.odb $(ECO_BASE)/1_synth.v $(ECO_BASE)/reports/scan_chains.txt $(ECO_BUILD)/1_synth.v flow/eco.tcl flow/antenna_unrouted.tcl flow/antenna_fix.tcl $(COMMON) $(ECO_VIEWS)/$(SRAM).lib,$(ANTENNA_ROUNDS) $(ANTENNA_GLOBAL_MARGIN) $(ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(DONT_USE_CELLS) $(ECO_THREADS)))
$(eval $(call eco_stamp,eco_repair,$(ECO_BUILD)/7_1_eco.odb flow/eco_repair.tcl flow/extract.tcl flow/antenna_fix.tcl flow/antenna_wire.tcl $(COMMON) $(ECO_VIEWS)/$(SRAM).lib,$(ANTENNA_ROUNDS) $(ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(DONT_USE_CELLS) $(ECO_THREADS) $(RCX_RULES_SLOW) $(RCX_RULES_FAST)))
$(eval $(call eco_stamp,report,$(ECO_BUILD)/7_eco.odb flow/extract.tcl flow/report_final.tcl flow/reports.tcl $(COMMON),$(RCX_RULES_SLOW) $(RCX_RULES_FAST)))
$(eval $(call eco_stamp,gds,$(ECO_BUILD)/7_eco.def flow/gds.py $(ECO_VIEWS)/$(SRAM).lef,$(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS) $(KLAYOUT_TECH)))

# SYNTHESIS
# The same script as the base, on the patched sources.
$(ECO_BUILD)/1_synth.v: $(ECO_STAMP_DIR)/synth
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	NETLIST=$@.tmp RTL_FILES="$(eco_rtl_files)" REPORT_DIR=$(ECO_REPORT_DIR) SRAM_LIB=$(ECO_VIEWS)/$(SRAM).lib \
	    yosys -q -l $(ECO_LOG_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

# PHYSICAL ECO
# The run-time SRAM views and the base netlist are the base's own, so the
# cone copy compares the ECO netlist with the netlist that the base database
# was built from.
eco_openroad = THREADS=$(ECO_THREADS) SRAM_LIB=$(ECO_VIEWS)/$(SRAM).lib SRAM_LEF=$(ECO_VIEWS)/$(SRAM).lef REPORT_DIR=$(ECO_REPORT_DIR) \
    openroad -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(ECO_LOG_DIR)/$(1).log flow/$(2).tcl

$(ECO_BUILD)/7_1_eco.odb: $(ECO_STAMP_DIR)/eco
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	IN_DB=$(ECO_BASE)/6_final.odb BASE_NETLIST=$(ECO_BASE)/1_synth.v ECO_NETLIST=$(ECO_BUILD)/1_synth.v \
	    BASE_CHAINS_REPORT=$(ECO_BASE)/reports/scan_chains.txt OUT_DB=$@.tmp FINAL_DEF=$(ECO_BUILD)/7_1_eco.def \
	    FINAL_NETLIST=$(ECO_BUILD)/7_1_eco.v FINAL_POWER_NETLIST=$(ECO_BUILD)/7_1_eco_power.v \
	    $(call eco_openroad,eco,eco)
	mv $@.tmp $@

# TIMING REPAIR
# The routed ECO is extracted, one corner a session, and its drivers are
# resized on those parasitics (flow/eco_repair.tcl).
$(ECO_BUILD)/7_eco.odb: $(ECO_STAMP_DIR)/eco_repair
	IN_DB=$(ECO_BUILD)/7_1_eco.odb RCX_FILE=$(RCX_RULES_SLOW) SPEF_OUT=$(ECO_BUILD)/7_1_eco_slow.spef \
	    $(call eco_openroad,extract_7_1_slow,extract)
	IN_DB=$(ECO_BUILD)/7_1_eco.odb RCX_FILE=$(RCX_RULES_FAST) SPEF_OUT=$(ECO_BUILD)/7_1_eco_fast.spef \
	    $(call eco_openroad,extract_7_1_fast,extract)
	IN_DB=$(ECO_BUILD)/7_1_eco.odb SLOW_SPEF=$(ECO_BUILD)/7_1_eco_slow.spef FAST_SPEF=$(ECO_BUILD)/7_1_eco_fast.spef \
	    BASE_CELLS=$(ECO_REPORT_DIR)/eco_base_cells.txt OUT_DB=$@.tmp FINAL_DEF=$(ECO_BUILD)/7_eco.def \
	    FINAL_NETLIST=$(ECO_BUILD)/7_eco.v FINAL_POWER_NETLIST=$(ECO_BUILD)/7_eco_power.v \
	    $(call eco_openroad,eco_repair,eco_repair)
	mv $@.tmp $@
$(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/7_eco_power.v: $(ECO_BUILD)/7_eco.odb

# Each corner is extracted in a session of its own, as in the base flow.
$(ECO_REPORT_DIR)/eco_timing.txt: $(ECO_STAMP_DIR)/report
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	IN_DB=$(ECO_BUILD)/7_eco.odb RCX_FILE=$(RCX_RULES_SLOW) SPEF_OUT=$(ECO_BUILD)/7_eco_slow.spef \
	    $(call eco_openroad,extract_slow,extract)
	IN_DB=$(ECO_BUILD)/7_eco.odb RCX_FILE=$(RCX_RULES_FAST) SPEF_OUT=$(ECO_BUILD)/7_eco_fast.spef \
	    $(call eco_openroad,extract_fast,extract)
	IN_DB=$(ECO_BUILD)/7_eco.odb SLOW_SPEF=$(ECO_BUILD)/7_eco_slow.spef FAST_SPEF=$(ECO_BUILD)/7_eco_fast.spef \
	    REPORT_STAGE=eco $(call eco_openroad,report_final,report_final)

$(ECO_BUILD)/7_eco.gds: $(ECO_STAMP_DIR)/gds $(ECO_REPORT_DIR)/eco_timing.txt
	SRAM_LEF=$(ECO_VIEWS)/$(SRAM).lef $(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.tmp.gds \
	    > $(ECO_LOG_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	mv $(ECO_BUILD)/7_eco.tmp.gds $@

# SIGN-OFF
# The whole sign-off of the ECO revision, then the own checks on its netlist
# and database. The target script also compares the macros and the power
# grid with the base database.
eco_signoff: $(ECO_BUILD)/7_eco.gds $(SIGNOFF_SRAM_LIB)
	status=0; \
	signoff run signoff/scc_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) scan_shift_sim SCAN_NETLIST=$(ECO_BUILD)/7_eco.v SCAN_CHAINS_REPORT=$(ECO_REPORT_DIR)/scan_chains.txt \
	    CHECK_DIR=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) four_state_sim FOUR_STATE_DESIGN=$(ECO_SRC)/design.json CHECK_DIR=$(ECO_BUILD)/checks || status=1; \
	FROZEN_DB=$(ECO_BASE)/6_final.odb $(MAKE) targets SRAM_LIB=$(ECO_VIEWS)/$(SRAM).lib \
	    TARGETS_DB=$(ECO_BUILD)/7_eco.odb FLOORPLAN_DB=$(ECO_BASE)/2_1_floorplan.odb \
	    BENCH_REPORT=build/signoff/scc_eco/report.json CHECK_DIR=$(ECO_BUILD)/checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
$(eval $(call handoff,eco_views,$(ECO_BUILD)/7_eco.odb,$(ECO_BUILD)/7_eco,$(ECO_BUILD)/handoff))
eco_views: $(ECO_BUILD)/handoff/$(DESIGN_TOP).lef
.PHONY: eco_views
