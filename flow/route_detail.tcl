source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_detail_drc.rpt -verbose 1
global_connect

# The antenna check is reported here and repaired in a stage of its own, so
# that this checkpoint is kept however many rounds the repair takes.
check_antennas -report_file $::env(REPORT_DIR)/route_detail_antennas.rpt

write_db $::env(OUT_DB)
