source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(TDB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
puts "T: [check_antennas] nets over"
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
puts "T: repair done"
set n 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr n
}
puts "T6: $n signal nets without a wire after repair"
