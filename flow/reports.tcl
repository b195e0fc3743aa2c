# TIMING AND SIZE
proc report_stage {stage} {
    set report [open $::env(REPORT_DIR)/${stage}_timing.txt w]
    foreach corner {slow fast} {
        foreach side {max min} {
            puts $report [format "%-4s %-5s  wns %8.3f ns  tns %10.3f ns" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] \
                [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
        }
    }
    set instances 0
    set area 0.0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *tapvpwrvgnd* $name] || [string match *__fill_* $name]
            || [string match *__decap_* $name]} continue
        incr instances
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match sky130_fd_sc_hd__buf_* $name] || [string match sky130_fd_sc_hd__clkbuf_* $name]} {
            incr buffers
        }
    }
    puts $report [format "cells %d (buffers %d), cell area %.0f um2" $instances $buffers $area]
    close $report

    foreach corner {slow fast} side {max min} {
        report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${stage}_paths_${corner}.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/${stage}_electrical.txt
}

# CLOCK ARRIVALS
# Insertion delay at the registers of each clock and at the SRAM clock pins,
# from the worst arrival, which is the slow corner's.
proc report_clock_arrivals {stage} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    sta::worst_slack -max
    set report [open $::env(REPORT_DIR)/${stage}_clocks.txt w]
    set block [ord::get_db_block]
    foreach port {clk s_axi_aclk} {
        set ::sink_arrivals {}
        subtree_latest [[$block findBTerm $port] getNet]
        set sorted [lsort -real $::sink_arrivals]
        set count [llength $sorted]
        set sum 0.0
        foreach value $sorted { set sum [expr {$sum + $value}] }
        puts $report [format "%-10s sinks %5d  min %6.3f  p10 %6.3f  mean %6.3f  p90 %6.3f  max %6.3f ns" $port $count \
            [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [expr {$sum / $count}] \
            [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
    }
    foreach pin [get_pins -hierarchical {*/clk0 */clk1}] {
        set iterm [sta::sta_to_db_pin $pin]
        puts $report [format "%-40s %6.3f ns" [get_full_name $pin] [clock_sink_arrival $iterm]]
    }
    close $report
}
