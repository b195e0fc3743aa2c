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
# them again. The count of each round goes to the report.
set report [open $::env(REPORT_DIR)/antennas.txt w]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts $report "round $round: $violations nets over the antenna ratio"
    flush $report
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(REPORT_DIR)/antennas_drc.rpt -verbose 1
}
puts $report "after repair: [check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt] nets over the antenna ratio"
close $report
global_connect

write_db $::env(OUT_DB)
