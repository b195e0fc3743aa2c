# Run signoff-9, ECO antenna trial V3: a second round as V1 (repair_antennas in a fresh session on the detailed routes) on V1's database
source $::env(FLOW_DIR)/load.tcl
load_checkpoint /var/cache/t19/V1.odb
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
set before [check_antennas -report_file /var/cache/t19/V3_before.rpt]
puts "trial V3: $before nets over the ratio before"
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc /var/cache/t19/V3_drc.rpt -verbose 1
global_connect
puts "trial V3: [check_antennas -report_file /var/cache/t19/V3_after.rpt] nets over the ratio after one route, [expr {[clock seconds] - $t0}] s"
write_db /var/cache/t19/V3.odb
