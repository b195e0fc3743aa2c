source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# DESIGN REPAIR
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800

# LEGALIZATION
# conb_1 and and2_0 beside some cells break npc.2 (their nitride poly cut
# bands differ in height from their neighbours', which leaves a notch under
# 0.27 um), so these cells keep a site free on each side. Sign-off DRC of the
# first routed block found and2_0 beside o21ai_0 and beside a32oi_1.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired where it is worst, at the
# slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/place_timing.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $report [format "%-4s %-5s  wns %8.3f ns  tns %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
}
set instances 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    incr instances
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match sky130_fd_sc_hd__buf_* [$master getName]] || [string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        incr buffers
    }
}
puts $report [format "cells %d (buffers %d), cell area %.0f um2" $instances $buffers $area]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/place_electrical.txt

# SRAM PIN SLEWS
set report [open $::env(REPORT_DIR)/sram_pin_slew.txt w]
set worst 0.0
set over 0
foreach pin [get_pins {*/addr0[*] */addr1[*] */wmask0[*]}] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.04} { incr over }
    puts $report [format "%-45s %.4f ns" [get_full_name $pin] $slew]
}
puts $report [format "worst %.4f ns, %d pins over 0.04 ns" $worst $over]
close $report

write_db $::env(OUT_DB)
