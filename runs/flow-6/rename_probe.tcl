source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(TDB)
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/antenna_unrouted.tcl
set block [ord::get_db_block]
set before [dict create]
for {set i 1} {$i <= 5873} {incr i} { dict set before ANTENNA_$i 1 }
puts "T5: renamed [antenna_names_dense $before]"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
remove_fillers
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
puts "T5: repair done"
