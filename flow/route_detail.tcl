source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_detail_drc.rpt -verbose 1

# ANTENNAS
# A net that still breaks the antenna rule gets diodes and is routed again.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(REPORT_DIR)/route_detail_antennas.rpt]
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(REPORT_DIR)/route_detail_drc.rpt -verbose 1
}
global_connect

write_db $::env(OUT_DB)
