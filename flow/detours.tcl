# DETOURED NETS
# Global routing takes a few nets far around their pins, out through the
# channels between the SRAMs: in trial D of run flow-3, the write data net
# of bank 7 (net30065) went from the buffer at 755, 1386 um through the
# channel between banks 0 and 1 to the core's left edge and back, 2,380 um
# of guides for pins 379 um apart (956 um of it on met1 in the final
# database). repair_design sizes and buffers by the Steiner tree of the
# pins, so it saw a short net behind a buf_16 and left 1.03 ns at ss, which
# detailed routing made 1.19 ns. Such a net gets a buffer at the far point
# of its route, so that each half drives about half the wire (run flow-4,
# trial F: no pin over 1 ns in the final report, against two in trial D).

# Returns the signal nets whose global route runs far around their pins,
# longer than 2.5 times the half perimeter of their pins plus 300 um and
# over 800 um in all, with a load over the given slew. Each entry is the
# net's name and the centre of its guide farthest from its pins, in um.
proc detoured_slow_nets {slew_limit} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    # Load pins over the given slew, from the slew check with the design's
    # limit lowered to it for the query and put back from the SDC after.
    if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read [set sdc [open $::env(FUNC_SDC)]]] -> design_limit]} {
        error "detour: no design slew limit in $::env(FUNC_SDC)"
    }
    close $sdc
    set_max_transition $slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $design_limit [current_design]
    set candidates [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> inst pin slew]} continue
        set object [$block findInst $inst]
        if {$object eq "NULL"} { set object [$block findInst [string map {[ \\[ ] \\]} $inst]] }
        if {$object eq "NULL"} { error "detour: no instance $inst in the database" }
        set net [[$object findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![dict exists $candidates [$net getName]] || [dict get $candidates [$net getName]] < $slew} {
            dict set candidates [$net getName] $slew
        }
    }
    set found {}
    dict for {name worst} $candidates {
        set net [$block findNet $name]
        set guides [$net getGuides]
        set length 0
        foreach guide $guides {
            set b [$guide getBox]
            set length [expr {$length + max([$b dx], [$b dy])}]
        }
        set box [$net getTermBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set half_perimeter [expr {($x1 - $x0) + ($y1 - $y0)}]
        if {$length <= 800 * $dbu || $length <= 2.5 * $half_perimeter + 300 * $dbu} continue
        set far -1
        foreach guide $guides {
            set b [$guide getBox]
            set cx [expr {([$b xMin] + [$b xMax]) / 2}]
            set cy [expr {([$b yMin] + [$b yMax]) / 2}]
            set out [expr {max(0, $x0 - $cx, $cx - $x1) + max(0, $y0 - $cy, $cy - $y1)}]
            if {$out > $far} { set far $out; set apex [list $cx $cy] }
        }
        set x [expr {double([lindex $apex 0]) / $dbu}]
        set y [expr {double([lindex $apex 1]) / $dbu}]
        puts [format "detour: %s routed %.0f um for a half perimeter of %.0f um, worst load slew %s ns, farthest guide at %.1f %.1f" \
            $name [expr {double($length) / $dbu}] [expr {double($half_perimeter) / $dbu}] $worst $x $y]
        lappend found [list $name $x $y]
    }
    puts "detour: [dict size $candidates] nets with a load over $slew_limit ns, [llength $found] of them routed far around their pins"
    return $found
}

# Puts a buffer at the far point of each such route, so that each half
# drives about half the wire.
proc buffer_detours {entries buffer} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach entry $entries {
        lassign $entry name x y
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -net [get_nets [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]] \
            -buffer_name detour_buffer -net_name detour_net]]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        puts "detour: [$inst getName] ($buffer) on $name at $x $y"
    }
}
