source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# VIEWS
# The database and the DEF are written before extraction, which would drop the
# router's patches.
write_db $::env(OUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_POWER_NETLIST)

# REPORTS
# Timing here uses the flow's own extraction. Sign-off extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef
source $::env(FLOW_DIR)/reports.tcl
report_stage final
report_clock_arrivals final
