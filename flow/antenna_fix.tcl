# ANTENNA FALLBACK
# A net can keep breaking the rule through every round of diodes when the
# router joins the diodes to the gate only through an upper layer, so that
# the long wire on the lower layer still reaches the gate alone. In run
# signoff-3, net27913 ran 326 um on met1 into u_reduce.tag[15]/SCD, and its
# six diodes hung on a met2 jumper beside the pin (ratio 1,469.74 against
# 400). Such a gate gets a buffer beside it: the long wire then ends at the
# buffer's input, which the next round of diodes protects, and the gate
# keeps a net of a few microns.

# Gate pins that break a rule, read from a check_antennas report.
proc antenna_violating_pins {report_file} {
    set pins {}
    set pin ""
    set in [open $report_file r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $in
    return $pins
}

# Puts a buffer in front of each pin, legalises the buffers alone, and
# routes the nets that changed.
proc antenna_buffer_pins {pins buffer} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    set index 0
    foreach name $pins {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set inst [insert_buffer -buffer_cell $buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name antenna_buffer_$index -net_name antenna_buffer_$index]
        set db_inst [sta::sta_to_db_inst $inst]
        puts "antenna fallback: [$db_inst getName] ($buffer) in front of $name on [$net getName]"
        lappend nets $net [[$db_inst findITerm X] getNet]
        incr index
    }
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

# Rounds of diodes, then the buffer fallback for what is left and two more
# rounds. Returns the nets still over the ratio, with the report written.
proc antenna_say {channel text} {
    puts $text
    if {$channel ne ""} {
        puts $channel $text
        flush $channel
    }
}

proc antenna_repair {rounds report_file drc_file log_prefix {channel ""}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [check_antennas]
        antenna_say $channel "$log_prefix: antenna round $round, $violations nets over the antenna ratio"
        if {$violations == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route -output_drc $drc_file -verbose 1
        global_connect
    }
    set violations [check_antennas -report_file $report_file]
    if {$violations > 0} {
        antenna_say $channel "$log_prefix: $violations nets left, buffer fallback"
        antenna_buffer_pins [antenna_violating_pins $report_file] sky130_fd_sc_hd__buf_4
        detailed_route -output_drc $drc_file -verbose 1
        global_connect
        for {set round 1} {$round <= 2} {incr round} {
            set violations [check_antennas]
            antenna_say $channel "$log_prefix: antenna round $round after the fallback, $violations nets over the antenna ratio"
            if {$violations == 0} break
            repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
            detailed_route -output_drc $drc_file -verbose 1
            global_connect
        }
        set violations [check_antennas -report_file $report_file]
    }
    antenna_say $channel "$log_prefix: $violations nets over the antenna ratio after repair"
    return $violations
}
