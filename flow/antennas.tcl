source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNA REPAIR
# The global routes took their diodes before detailed routing, so only a few
# nets are left over the ratio here. They get diodes beside their gates, with
# every other cell locked, and the timing ECO's route joins them.
set report [open $::env(REPORT_DIR)/antennas.txt w]
set violations [check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt]
puts $report "antennas: $violations nets over the antenna ratio after detailed routing"
if {$violations > 0} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
}
close $report

write_db $::env(OUT_DB)
