# Run flow-5: does detailed_route -no_pin_access reuse the access points of a routed database after a small change? (trial F of run flow-4, 3 threads)
source $::env(FLOW_DIR)/load.tcl
load_checkpoint /var/cache/t17/build_F/scc/6_final.odb
read_constraints
source $::env(FLOW_DIR)/antenna_fix.tcl
remove_fillers
set block [ord::get_db_block]
detailed_placement
# 20 sink pins of ordinary two-pin signal nets, spread by taking every 997th candidate
set pins {}
set i 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} continue
    incr i
    if {$i % 997 != 0} continue
    foreach it [$net getITerms] {
        if {[$it isInputSignal] && ![string match *diode* [[$it getInst] getMaster]]} {
            set m [[[$it getInst] getMaster] getName]
            if {[string match *diode* $m] || [string match *sram* $m]} break
            lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
            break
        }
    }
    if {[llength $pins] >= 20} break
}
puts "pa_test: [llength $pins] pins"
antenna_buffer_pins [string map {\\ {}} $pins] sky130_fd_sc_hd__buf_4
set t0 [clock seconds]
detailed_route -output_drc /var/cache/t18/$::env(MODE)_drc.rpt -verbose 1 {*}$::env(DR_ARGS)
puts "pa_test: $::env(MODE) detailed_route [expr {[clock seconds]-$t0}] s"
puts "pa_test: antennas [check_antennas]"
