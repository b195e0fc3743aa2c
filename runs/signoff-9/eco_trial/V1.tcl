# Run signoff-9, ECO antenna trial V1 of one antenna round on the ECO's routed database
source $::env(FLOW_DIR)/load.tcl
load_checkpoint /var/cache/t19/post_route.odb
read_constraints
source $::env(FLOW_DIR)/antenna_fix.tcl
source $::env(FLOW_DIR)/antenna_wire.tcl
set block [ord::get_db_block]
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
set t0 [clock seconds]
set before [check_antennas -report_file /var/cache/t19/V1_before.rpt]
puts "trial V1: $before nets over the ratio before"
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
antenna_wire_diodes [antenna_violating_pins /var/cache/t19/V1_before.rpt] sky130_fd_sc_hd__diode_2
detailed_route -output_drc /var/cache/t19/V1_drc.rpt -verbose 1
global_connect
puts "trial V1: [check_antennas -report_file /var/cache/t19/V1_after.rpt] nets over the ratio after one route, [expr {[clock seconds] - $t0}] s"
write_db /var/cache/t19/V1.odb
