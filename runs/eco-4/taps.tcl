# Worst setup slack at ss through each input of a copied ECO gate that an
# old net drives, on a routed ECO database with its extracted slow SPEF.
# Run as: DB=7_eco.odb SPEF=7_eco_slow.spef FLOW_DIR=flow FUNC_SDC=constraints/func.sdc
#   SLOW_LIB=... SRAM_LIB=... openroad -exit -no_init -no_splash taps.tcl
# Prints slack (ns), pin, net and the net's driver, worst first (taps_slow.txt).
source $::env(FLOW_DIR)/load.tcl
define_corners slow
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach it [$inst getITerms] {
    if {[$it getIoType] ne "INPUT"} continue
    set net [$it getNet]; if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set drv ""
    foreach o [$net getITerms] { if {[$o getIoType] eq "OUTPUT"} { set drv [[$o getInst] getName] } }
    if {[string match eco_* $drv]} continue
    set pin [get_pins [$inst getName]/[[$it getMTerm] getName]]
    set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $path]} continue
    set arr [get_property [lindex [get_property $path points] 0] arrival]
    lappend rows [list [get_property $path slack] [$inst getName]/[[$it getMTerm] getName] [$net getName] $drv]
  }
}
foreach r [lsort -real -index 0 $rows] { puts [format "%8.3f %-14s %-40s %s" {*}$r] }
