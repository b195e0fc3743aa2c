source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Diodes are legalised with the same spacing rules as the placement stages.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ANTENNA REPAIR
# Each round puts diodes on the nets that still break the rule and routes
# them again; what is left then gets the buffer fallback. The count of each
# round goes to the report.
source $::env(FLOW_DIR)/antenna_fix.tcl
set report [open $::env(REPORT_DIR)/antennas.txt w]
antenna_repair $::env(ANTENNA_ROUNDS) $::env(REPORT_DIR)/antennas.rpt $::env(REPORT_DIR)/antennas_drc.rpt antennas $report
close $report
global_connect

write_db $::env(OUT_DB)
