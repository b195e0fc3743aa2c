source $::env(FLOW_DIR)/load.tcl
define_corners slow
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
foreach p {_057672_/Y _057636_/Y _057490_/Y} {
  set pin [get_pins $p]
  set net [get_nets -of_objects $pin]
  set d 0; foreach l [get_pins -of_objects $net] { if {[string match ANTENNA_* [get_name [get_cells -of_objects $l]]]} {incr d} }
  puts [format "S: %s slew %.3f diodes %d" $p [get_property $pin slew_max] $d]
}
