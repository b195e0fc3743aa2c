# CLOCK BALANCE
# The tree builder balances neither the gated branches against the free ones
# nor the two clocks against each other. So each subtree that is early at the
# slow corner as a whole gets a chain of delay buffers at its input, top
# down, until its latest sink is near the target, which is a high percentile
# of every sink's arrival in both clocks.

proc clock_sink_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__clkbuf_* $name] || [string match sky130_fd_sc_hd__buf_* $name]
        || [string match sky130_fd_sc_hd__clkdlybuf* $name] || [string match sky130_fd_sc_hd__dlygate* $name]
        || [string match *dlclkp* $name]}]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_input {inst} {
    set name [[$inst getMaster] getName]
    if {[string match *dlclkp* $name]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# Latest sink arrival below a net, and the sinks' arrivals, collected once.
proc subtree_latest {net} {
    set latest -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
            set child [clock_output $inst]
            if {$child ne "NULL"} {
                set latest [expr {max($latest, [subtree_latest $child])}]
            }
        } else {
            set arrival [clock_sink_arrival $iterm]
            if {$arrival ne ""} {
                lappend ::sink_arrivals $arrival
                set latest [expr {max($latest, $arrival)}]
            }
        }
    }
    dict set ::latest_below [$net getName] $latest
    return $latest
}

proc pad_input {iterm stages} {
    set target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clkpad_$::pad_count
        insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $target] -buffer_name $name -net_name $name
        incr ::pad_count
    }
}

# Top down: a load whose whole subtree is early gets the padding, and its
# children see the delay that was added above them.
proc balance_net {net added} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
            set child [clock_output $inst]
            if {$child eq "NULL" || ![dict exists $::latest_below [$child getName]]} continue
            set latest [expr {[dict get $::latest_below [$child getName]] + $added}]
        } else {
            set arrival [clock_sink_arrival $iterm]
            if {$arrival eq ""} continue
            set latest [expr {$arrival + $added}]
            set child NULL
        }
        set stages [expr {int(floor(($::balance_target - $latest) / $::pad_delay))}]
        if {$stages > 0} {
            pad_input $iterm $stages
        }
        if {$child ne "NULL"} {
            balance_net $child [expr {$added + max($stages, 0) * $::pad_delay}]
        }
    }
}

proc balance_clocks {ports percentile pad_cell pad_delay} {
    set ::pad_cell $pad_cell
    set ::pad_delay $pad_delay
    set ::sink_arrivals {}
    set ::latest_below {}
    set block [ord::get_db_block]
    sta::worst_slack -max
    foreach port $ports {
        subtree_latest [[$block findBTerm $port] getNet]
    }
    set sorted [lsort -real $::sink_arrivals]
    set ::balance_target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    puts [format "clock balance: %d sinks, %.3f to %.3f ns, target %.3f ns" [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end] $::balance_target]
    if {![info exists ::pad_count]} { set ::pad_count 0 }
    set before $::pad_count
    foreach port $ports {
        balance_net [[$block findBTerm $port] getNet] 0.0
    }
    puts "clock balance: [expr {$::pad_count - $before}] delay buffers"
}
