source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
# What the rounds of the timing ECO left gets diodes under its long wires
# (flow/antenna_wire.tcl).
source $::env(FLOW_DIR)/antenna_fix.tcl
source $::env(FLOW_DIR)/antenna_wire.tcl
antenna_wire_repair $::env(REPORT_DIR)/finish_antennas.rpt $::env(REPORT_DIR)/finish_drc.rpt finish

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# VIEWS
# Parasitics are extracted and reported from these views in sessions of their
# own, since extraction drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_POWER_NETLIST)
