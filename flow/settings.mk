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
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10

# PLACEMENT
export PLACE_DENSITY = 0.55

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export SUPPLY_LAYER = met5
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export PYTHON_EXE ?= /opt/eda/bin/python3
export KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
