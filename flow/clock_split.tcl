# CLOCK NET SPLIT
# The tree builder's last levels fan out to a dozen leaf buffers or clock
# gate copies spread over up to 800 um, and the leaves of a gated tree can
# span 400 um, so a clkbuf_16 drives 0.15 to 0.27 pF and the register clock
# pins at the far end see 150 to 290 ps at the typical corner (run
# signoff-3). Such a net gets one more level: its sinks (registers, clock
# gates, macros) are cut into parts whose estimated load is small, and each
# part is driven by a clkbuf_16 at its middle. Buffers of the tree stay on
# the net and are not judged. This repeats on the nets that are still slow.

# Estimated capacitance (pF) of a group of loads: pin capacitance and a
# rectilinear Steiner length from the bounding box (HPWL for up to three
# points, growing with the square root of the count above that).
proc split_group_cap {items} {
    set pins 0.0
    set xs {}
    set ys {}
    foreach item $items {
        lassign $item iterm x y cap
        set pins [expr {$pins + $cap}]
        lappend xs $x
        lappend ys $y
    }
    set n [llength $items]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set length [expr {$n <= 3 ? $hpwl : $hpwl * sqrt($n) / 1.5}]
    return [expr {$pins + $length * $::split_wire_cap}]
}

# Cuts a group at the median of its longer side until every part is below
# the capacitance limit.
proc split_bisect {items limit} {
    if {[llength $items] <= 1 || [split_group_cap $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_bisect [lrange $sorted $half end] $limit]]
}

proc split_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Buffers of the tree are not sinks: their input slew is left to the
# electrical limits, and a net that drives only buffers is not split.
proc split_is_buffer {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern {clkbuf_* buf_* clkdlybuf* dlygate*} {
        if {[string match sky130_fd_sc_hd__$pattern $name]} { return 1 }
    }
    return 0
}

# Liberty input capacitance of a load pin (pF), once per cell type and pin.
proc split_pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::split_caps $key]} {
        dict set ::split_caps $key [get_property [lindex [get_lib_pins $key] 0] capacitance]
    }
    return [dict get $::split_caps $key]
}

# Where a load pin is (um): the middle of its pin shapes, so that the clock
# pins of an SRAM count at the macro's edge and not at its middle.
proc split_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# One round: every clock net driven by a cell, with a sink pin whose
# estimated slew at the slow corner is over the limit, is split.
proc split_clock_round {slew_limit cap_limit buffer} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            } elseif {![split_is_buffer [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0} continue
        set worst 0.0
        foreach iterm $loads {
            set worst [expr {max($worst, [get_property [split_pin $iterm] slew_max])}]
        }
        if {$worst > $slew_limit} {
            lappend slow [list $net $driver $loads $worst]
        }
    }
    set added 0
    foreach entry $slow {
        lassign $entry net driver loads
        set items {}
        foreach iterm $loads {
            lassign [split_center $iterm] x y
            set cap [split_pin_cap $iterm]
            lappend items [list $iterm $x $y $cap]
        }
        set parts [split_bisect $items $cap_limit]
        # One part below a split buffer would only lengthen the chain.
        if {[llength $parts] == 1 && [string match clksplit_* [[$driver getInst] getName]]} {
            puts "  [$net getName]: left as it is, one part below a split buffer"
            continue
        }
        puts [format "  %s from %s: %d loads, %.3f ns, %d parts" [$net getName] \
            [[[$driver getInst] getMaster] getName] [llength $loads] [lindex $entry 3] [llength $parts]]
        foreach part $parts {
            set cx 0.0
            set cy 0.0
            set pins {}
            foreach item $part {
                set cx [expr {$cx + [lindex $item 1]}]
                set cy [expr {$cy + [lindex $item 2]}]
                lappend pins [split_pin [lindex $item 0]]
            }
            set cx [expr {$cx / [llength $part]}]
            set cy [expr {$cy / [llength $part]}]
            set name clksplit_$::split_count
            set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $cx $cy] \
                -buffer_name $name -net_name $name]
            [[[sta::sta_to_db_inst $inst] findITerm X] getNet] setSigType CLOCK
            incr ::split_count
            incr added
        }
    }
    return [list [llength $slow] $added]
}

proc split_clock_nets {slew_limit cap_limit wire_cap buffer rounds} {
    set ::split_wire_cap $wire_cap
    set ::split_caps {}
    if {![info exists ::split_count]} { set ::split_count 0 }
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [split_clock_round $slew_limit $cap_limit $buffer] nets added
        puts "clock split round $round: $nets nets over $slew_limit ns, $added buffers"
        if {$nets == 0} break
        detailed_placement
    }
}
