DESIGN_JSON ?= design.json
export THREADS ?= 12
LANES ?=

include flow/settings.mk

design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))

export DESIGN_TOP := $(call design_key,top)
export RTL_FILES := $(call design_key,files)
export LANES
export FLOW_DIR = flow
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc

BUILD ?= build/$(DESIGN_TOP)$(if $(LANES),-lanes$(LANES))
export BUILD_DIR = $(BUILD)
export REPORT_DIR = $(BUILD)/reports
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps

export NETLIST = $(BUILD)/1_synth.v
export SRAM_LEF = $(BUILD)/views/$(SRAM).lef
export SRAM_LIB = $(BUILD)/views/$(SRAM).lib
SIGNOFF_SRAM_LIB = build/scc/views/$(SRAM)_signoff.lib
VIEWS = $(SRAM_LEF) $(SRAM_LIB)
COMMON = flow/load.tcl flow/rc.tcl $(FUNC_SDC)
KIT = $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB)

.PHONY: all eco_room synth floorplan place_global check_place place cts route_global route_detail antennas eco_timing final gds \
    check_floorplan layout_png clean_flow FORCE
all: gds

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_6_pdn.odb
place_global: $(BUILD)/3_2_scan_chains.odb
check_place: $(BUILD)/3_check.ok
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route_global: $(BUILD)/5_1_route_global.odb
route_detail: $(BUILD)/5_2_route_detail.odb
antennas: $(BUILD)/5_3_antennas.odb
eco_timing: $(BUILD)/5_4_eco_timing.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# RUN-TIME VIEWS
# The SRAM Liberty limits its address and mask pins to 0.04 ns, which stops
# repair_design at the slow corner. The flow reads a copy without that limit.
# Sign-off's copy below and the own check sram_pin_slew hold those pins to
# the specification's 0.045 ns.
$(SRAM_LIB): $(SRAM_LIB_KIT)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# Sign-off reads a copy of the SRAM Liberty whose address and mask pins are
# limited to 0.045 ns in place of 0.04 ns, the specification's limit for
# them (Memories), so that its electrical check holds them to it at every
# corner. The copy differs from the kit's view in those three lines only.
$(SIGNOFF_SRAM_LIB): $(SRAM_LIB_KIT)
	@mkdir -p $(@D)
	sed -e 's/^\( *max_transition *: *\)0\.04 *;/\10.045 ;/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^> *max_transition *: *0.045 ;$$')" = 3
	mv $@.tmp $@

# The SRAM LEF has no antenna figures, so its input pins get a gate area that
# lets the router and check_antennas protect the nets into them, and its
# output pins the drain area of the sense amplifier's inverter, so that no
# diodes are put on the read data nets.
$(SRAM_LEF): $(SRAM_LEF_KIT)
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' \
	    -e 's/^\( *\)DIRECTION OUTPUT ;/&\n\1ANTENNADIFFAREA 0.5 ;/' $< > $@

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a checkpoint that is
# written again with the same content does not start the stages after it.
define stamp
$(STAMP_DIR)/$(1): FORCE | $(filter $(BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SRAM_LIB),$(LANES) $(SLOW_LIB) $(SYNTH_DONT_USE) $(CLOCK_PERIOD_PS)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON) $(VIEWS),$(KIT) $(DIE_AREA) $(CORE_AREA)))
$(eval $(call stamp,scan,$(BUILD)/2_1_floorplan.odb flow/scan.tcl $(COMMON)))
$(eval $(call stamp,macros,$(BUILD)/2_2_scan.odb flow/macros.tcl $(COMMON)))
$(eval $(call stamp,pins,$(BUILD)/2_3_macros.odb flow/pins.tcl $(COMMON),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call stamp,tapcell,$(BUILD)/2_4_pins.odb flow/tapcell.tcl $(COMMON)))
$(eval $(call stamp,pdn,$(BUILD)/2_5_tapcell.odb flow/pdn.tcl $(COMMON),$(SUPPLY_LAYER)))
$(eval $(call stamp,place_global,$(BUILD)/2_6_pdn.odb flow/place_global.tcl $(COMMON),$(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(THREADS)))
$(eval $(call stamp,scan_chains,$(BUILD)/3_1_place_global.odb flow/scan_chains.tcl $(COMMON)))
$(eval $(call stamp,check_place,$(BUILD)/3_2_scan_chains.odb flow/check_place.tcl $(COMMON) $(SHIFT_SDC)))
$(eval $(call stamp,place,$(BUILD)/3_2_scan_chains.odb flow/place.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON),$(THREADS)))
$(eval $(call stamp,route_global,$(BUILD)/4_cts.odb flow/route_global.tcl flow/detours.tcl flow/reports.tcl $(COMMON),$(THREADS) $(ANTENNA_GLOBAL_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER)))
$(eval $(call stamp,route_detail,$(BUILD)/5_1_route_global.odb flow/route_detail.tcl $(COMMON),$(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER)))
$(eval $(call stamp,antennas,$(BUILD)/5_2_route_detail.odb flow/antennas.tcl $(COMMON),$(THREADS) $(ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER)))
$(eval $(call stamp,eco_timing,$(BUILD)/5_3_antennas.odb flow/extract.tcl flow/eco_timing.tcl flow/antenna_fix.tcl flow/reports.tcl $(COMMON),$(THREADS) $(ANTENNA_ROUNDS) $(ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(RCX_RULES_SLOW) $(RCX_RULES_FAST)))
$(eval $(call stamp,finish,$(BUILD)/5_4_eco_timing.odb flow/finish.tcl flow/antenna_fix.tcl flow/antenna_wire.tcl flow/extract.tcl flow/report_final.tcl flow/reports.tcl $(COMMON),$(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(RCX_RULES_SLOW) $(RCX_RULES_FAST)))
$(eval $(call stamp,gds,$(BUILD)/6_final.def flow/gds.py $(SRAM_LEF),$(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS) $(KLAYOUT_TECH)))

# STAGES
# Each stage reads the checkpoint before it and writes its own. The redo-NAME
# targets run one stage again from the checkpoint that is already there.
openroad = mkdir -p $(LOG_DIR) $(REPORT_DIR) && IN_DB=$(2) OUT_DB=$(3) \
    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(LOG_DIR)/$(1).log flow/$(1).tcl

$(BUILD)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	NETLIST=$@.tmp yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

$(BUILD)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call openroad,floorplan,,$@)

define stage
$(BUILD)/$(3): $(STAMP_DIR)/$(1)
	$$(call openroad,$(1),$(BUILD)/$(2),$$@)
redo-$(1):
	$$(call openroad,$(1),$(BUILD)/$(2),$(BUILD)/$(3))
.PHONY: redo-$(1)
endef

$(eval $(call stage,scan,2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call stage,macros,2_2_scan.odb,2_3_macros.odb))
$(eval $(call stage,pins,2_3_macros.odb,2_4_pins.odb))
$(eval $(call stage,tapcell,2_4_pins.odb,2_5_tapcell.odb))
$(eval $(call stage,pdn,2_5_tapcell.odb,2_6_pdn.odb))
$(eval $(call stage,place_global,2_6_pdn.odb,3_1_place_global.odb))
$(eval $(call stage,scan_chains,3_1_place_global.odb,3_2_scan_chains.odb))
$(eval $(call stage,place,3_2_scan_chains.odb,3_place.odb))
$(eval $(call stage,cts,3_place.odb,4_cts.odb))
$(eval $(call stage,route_global,4_cts.odb,5_1_route_global.odb))
$(eval $(call stage,route_detail,5_1_route_global.odb,5_2_route_detail.odb))
$(eval $(call stage,antennas,5_2_route_detail.odb,5_3_antennas.odb))

# Extraction runs in a session of its own for each corner (flow/extract.tcl):
# $(1) database, $(2) rules, $(3) SPEF.
extract = mkdir -p $(LOG_DIR) && IN_DB=$(1) RCX_FILE=$(2) SPEF_OUT=$(3) \
    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(LOG_DIR)/extract_$(notdir $(basename $(3))).log flow/extract.tcl

# The timing ECO reads the parasitics of the routed database.
$(BUILD)/5_4_eco_timing.odb: export SLOW_SPEF = $(BUILD)/5_3_slow.spef
$(BUILD)/5_4_eco_timing.odb: export FAST_SPEF = $(BUILD)/5_3_fast.spef
$(BUILD)/5_4_eco_timing.odb: $(STAMP_DIR)/eco_timing
	$(call extract,$(BUILD)/5_3_antennas.odb,$(RCX_RULES_SLOW),$(SLOW_SPEF))
	$(call extract,$(BUILD)/5_3_antennas.odb,$(RCX_RULES_FAST),$(FAST_SPEF))
	$(call openroad,eco_timing,$(BUILD)/5_3_antennas.odb,$@)

# The final stage fills the rows and writes the views, then reports timing
# with the parasitics of each corner.
$(BUILD)/6_final.odb: export SLOW_SPEF = $(BUILD)/6_final_slow.spef
$(BUILD)/6_final.odb: export FAST_SPEF = $(BUILD)/6_final_fast.spef
$(BUILD)/6_final.odb: export REPORT_STAGE = final
$(BUILD)/6_final.odb: $(STAMP_DIR)/finish
	$(call openroad,finish,$(BUILD)/5_4_eco_timing.odb,$@)
	$(call extract,$@,$(RCX_RULES_SLOW),$(SLOW_SPEF))
	$(call extract,$@,$(RCX_RULES_FAST),$(FAST_SPEF))
	$(call openroad,report_final,$@,)

# The final stage also writes the DEF and the netlists that the GDS and the
# own checks read.
export FINAL_DEF = $(BUILD)/6_final.def
export FINAL_NETLIST = $(BUILD)/6_final.v
export FINAL_POWER_NETLIST = $(BUILD)/6_final_power.v
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(STAMP_DIR)/gds
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.tmp.gds > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	mv $(BUILD)/6_final.tmp.gds $@

# The placement check runs once for each mode and leaves a marker when both
# pass.
$(BUILD)/3_check.ok: $(STAMP_DIR)/check_place
	@rm -f $@
	for mode in func shift; do \
	    CHECK_MODE=$$mode IN_DB=$(BUILD)/3_2_scan_chains.odb openroad -exit -no_init -no_splash \
	        -threads $(THREADS) -log $(LOG_DIR)/check_place_$$mode.log flow/check_place.tcl || exit 1; \
	done
	cat $(REPORT_DIR)/check_place_func.txt $(REPORT_DIR)/check_place_shift.txt > $@

redo-synth:
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
redo-floorplan:
	$(call openroad,floorplan,,$(BUILD)/2_1_floorplan.odb)
.PHONY: redo-synth redo-floorplan

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty models of the three corners, netlists, SPEF of
# the three corners and the SDC of both modes of a routed database, in one
# folder: $(1) name of the stamp, $(2) database, $(3) its file names without
# suffix (for the SPEF, DEF, netlists and GDS), $(4) folder. The typical
# corner's parasitics are extracted here with the nominal rules, since the
# flow itself times only the slow and fast corners.
define handoff
$$(eval $$(call stamp,$(1),$(2) $(3)_slow.spef $(3)_fast.spef flow/views.tcl flow/extract.tcl $$(FUNC_SDC) $$(SHIFT_SDC) $$(SRAM_LIB),$$(SLOW_LIB) $$(TYPICAL_LIB) $$(FAST_LIB) $$(RCX_RULES_TYPICAL)))
$(4)/$$(DESIGN_TOP).lef: $$(STAMP_DIR)/$(1) $(3).gds
	@mkdir -p $(4) $$(LOG_DIR)
	$$(call extract,$(2),$$(RCX_RULES_TYPICAL),$(3)_typical.spef)
	for view in slow:SLOW_LIB:ss_100C_1v60 typical:TYPICAL_LIB:tt_025C_1v80 fast:FAST_LIB:ff_n40C_1v95; do \
	    corner=$$$${view%%:*}; rest=$$$${view#*:}; variable=$$$${rest%%:*}; \
	    IN_DB=$(2) SPEF=$(3)_$$$$corner.spef VIEW_CORNER=$$$$corner VIEW_LIB=$$$$(printenv $$$$variable) \
	        VIEW_LIB_CORNER=$$$${rest#*:} VIEW_NAME=$$(DESIGN_TOP) VIEW_DIR=$(4) \
	        openroad -exit -no_init -no_splash -threads $$(THREADS) -log $$(LOG_DIR)/$(1)_$$$$corner.log \
	        flow/views.tcl || exit 1; \
	done
	cp $(3).gds $(3).v $(3)_power.v $(3)_slow.spef $(3)_typical.spef $(3)_fast.spef $(4)/
	cp $$(FUNC_SDC) $(4)/$$(DESIGN_TOP)_func.sdc
	cp $$(SHIFT_SDC) $(4)/$$(DESIGN_TOP)_shift.sdc
endef

$(eval $(call handoff,views,$(BUILD)/6_final.odb,$(BUILD)/6_final,$(BUILD)/handoff))
views: $(BUILD)/handoff/$(DESIGN_TOP).lef $(BUILD)/6_final.gds
.PHONY: views

# CHECKS AND PICTURES
check_floorplan: $(BUILD)/3_2_scan_chains.odb
	PLACED_DB=$< FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb \
	    openroad -exit -no_init -no_splash -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Setup slack at ss on the inputs that the ECO revision's compare reads or
# feeds (stall and clu_ready registers, port-1 address and select pins of the
# SRAMs), on the final database with its extracted parasitics.
eco_room: $(BUILD)/6_final.odb
	IN_DB=$< SLOW_SPEF=$(BUILD)/6_final_slow.spef FAST_SPEF=$(BUILD)/6_final_fast.spef \
	    openroad -exit -no_init -no_splash -log $(LOG_DIR)/eco_room.log scripts/eco_room.tcl

layout_png: $(BUILD)/3_place.odb
	openroad -python -no_splash scripts/layout_png.py $< $(BUILD)/layout.png 800

final_png: $(BUILD)/6_final.odb
	openroad -python -no_splash scripts/layout_png.py $< $(BUILD)/final.png 800

include scripts/own_checks.mk
-include eco/eco.mk

# SIGN-OFF
# From the base's GDS on, each revision has two sign-off runs side by side:
# the recorded run with the own checks, and the release run, which applies
# the release bars and compares its figures with runs/signoff.csv as
# committed. The command takes no --record with --release, and a flow that
# repeats itself gives both runs the same figures. The ECO revision is built
# on the base database meanwhile, and each revision's hand-off views are built
# beside its sign-off. Once a revision's views (and with them its typical
# corner's parasitics) are there, the own check sram_pin_slew runs on it.
# The -j of each run is set so that the four runs and the ECO's sessions
# fill the cores without oversubscribing them. Each run writes its own log,
# and the verdicts are printed at the end. Fails if any part fails.
SIGNOFF_JOBS ?= 5
RELEASE_JOBS ?= 4
signoff: $(BUILD)/6_final.gds $(SIGNOFF_SRAM_LIB)
	@mkdir -p $(LOG_DIR)
	status=0; \
	$(MAKE) signoff_base > $(LOG_DIR)/signoff_scc.log 2>&1 & record=$$!; \
	$(MAKE) release_scc > $(LOG_DIR)/release_scc.log 2>&1 & release=$$!; \
	$(MAKE) views > $(LOG_DIR)/views_scc.log 2>&1 & views=$$!; \
	$(MAKE) eco_signoff_all || status=1; \
	wait $$record || status=1; wait $$release || status=1; wait $$views || status=1; \
	$(MAKE) sram_pin_slew > $(LOG_DIR)/sram_pin_slew_scc.log 2>&1 || status=1; \
	$(MAKE) signoff_verdicts; \
	exit $$status

signoff_base: $(BUILD)/6_final.gds $(SIGNOFF_SRAM_LIB)
	status=0; \
	signoff run signoff/scc.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) scan_shift_sim || status=1; \
	$(MAKE) four_state_sim || status=1; \
	$(MAKE) targets || status=1; \
	exit $$status

release_scc: $(BUILD)/6_final.gds $(SIGNOFF_SRAM_LIB)
	signoff run signoff/scc.toml --release -j $(RELEASE_JOBS) --out build/signoff/scc_release

# The ECO revision's database, then its two sign-off runs and its views.
eco_signoff_all: $(BUILD)/6_final.gds $(SIGNOFF_SRAM_LIB)
	$(MAKE) eco
	status=0; \
	$(MAKE) eco_signoff > $(LOG_DIR)/signoff_scc_eco.log 2>&1 & record=$$!; \
	$(MAKE) release_scc_eco > $(LOG_DIR)/release_scc_eco.log 2>&1 & release=$$!; \
	$(MAKE) eco_views > $(LOG_DIR)/views_scc_eco.log 2>&1 || status=1; \
	$(MAKE) sram_pin_slew SLEW_STEM=$(ECO_BUILD)/7_eco SLEW_VIEWS=eco_views CHECK_DIR=$(ECO_BUILD)/checks \
	    > $(LOG_DIR)/sram_pin_slew_scc_eco.log 2>&1 || status=1; \
	wait $$record || status=1; wait $$release || status=1; \
	exit $$status

release_scc_eco: $(SIGNOFF_SRAM_LIB)
	signoff run signoff/scc_eco.toml --release -j $(RELEASE_JOBS) --out build/signoff/scc_eco_release

signoff_verdicts:
	@for log in signoff_scc release_scc signoff_scc_eco release_scc_eco; do \
	    echo "$$log: $$(grep -h '^SIGNOFF ' $(LOG_DIR)/$$log.log | tail -1)"; \
	done; \
	for log in signoff_scc signoff_scc_eco; do grep -h -E '^(PASS|FAIL)  (scan_shift_sim|four_state_sim|targets)' $(LOG_DIR)/$$log.log; done; \
	for log in sram_pin_slew_scc sram_pin_slew_scc_eco; do echo "$$log:"; grep -h -E '^(PASS|FAIL)  sram_pin_slew' $(LOG_DIR)/$$log.log; done

# Both release runs side by side on what make signoff built.
release: $(SIGNOFF_SRAM_LIB)
	@mkdir -p $(LOG_DIR)
	status=0; \
	$(MAKE) release_scc > $(LOG_DIR)/release_scc.log 2>&1 & base=$$!; \
	$(MAKE) release_scc_eco > $(LOG_DIR)/release_scc_eco.log 2>&1 || status=1; \
	wait $$base || status=1; \
	tail -1 $(LOG_DIR)/release_scc.log $(LOG_DIR)/release_scc_eco.log; \
	exit $$status
.PHONY: signoff signoff_base release_scc eco_signoff_all release_scc_eco signoff_verdicts release

clean_flow:
	rm -rf $(BUILD)

FORCE:

# CONTINUOUS INTEGRATION
# Function checks with mutants, the flow through the placement check, the
# early sign-off of the placed database and the floorplan check. The early
# sign-off reads sign-off's copy of the SRAM view.
ci: $(SIGNOFF_SRAM_LIB)
	THREADS=$(THREADS) bash scripts/ci.sh
.PHONY: ci
