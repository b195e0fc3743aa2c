# KIT
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LEF_KIT = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LIB_KIT = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
    sky130_fd_sc_hd__lpflow_*

# SYNTHESIS
export CLOCK_PERIOD_PS = 12475
# Enable flops would become sedfxtp at scan insertion, which is slower than
# a multiplexer in front of sdfxtp.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__dfxbp_*

# FLOORPLAN
# The outline is fixed since RTL freeze. It was derived from the netlist of
# that day by the specification's rule: cells and macros fill 46% of the core,
# the core is 1.5 times as tall as wide, with a 10 um margin to the die, and
# the corners snapped to the rows and sites as initialize_floorplan places
# them. Die and core are in um (x0 y0 x1 y1).
export DIE_AREA = 0 0 2041.155 3051.73
export CORE_AREA = 10.12 10.88 2030.90 3040.96

# PLACEMENT
export PLACE_DENSITY = 0.55
export PLACE_TIMING_DRIVEN ?= 1

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export CLOCK_MIN_ROUTING_LAYER = met3
export SUPPLY_LAYER = met5
# Antennas are repaired on the global routes toward a ratio 20% below the
# rule, since detailed routing lengthens some wires. On routed wires the
# margin is 10%, so that a later round gives diodes to the nets that a change
# rerouted and leaves the others alone: on the routed base of run signoff-7,
# a margin of 30% took in 89 nets that pass the rule (4,515 diodes), and one
# of 10% none. Each round after detailed routing routes the block again.
export ANTENNA_GLOBAL_MARGIN = 20
export ANTENNA_MARGIN = 10
export ANTENNA_ROUNDS = 3
# Extraction rules of the kit: maximum RC for the slow corner, minimum RC for
# the fast one, as sign-off extracts them.
export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# GDS
export PYTHON_EXE ?= /opt/eda/bin/python3
export KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
