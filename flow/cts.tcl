source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK GATES AT THEIR SINKS
# Synthesis gives each enable one clock gate, and some gates clock registers
# across 700 um, so their gated trees are three levels deep. A gate gets a
# copy, with the same clock, enable and test enable, for each 250 um tile
# that holds eight or more of its registers (a smaller group joins the
# nearest of those tiles; joined to the largest, as in run signoff-3, a leaf
# spanned 750 um), and each copy is placed at the middle of its registers.
proc tile_groups {net output tile} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $tile}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
        dict lappend groups "$x,$y" $iterm
    }
    set keys [lsort -command [list apply {{groups a b} {
        expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }} $groups] [dict keys $groups]]
    set largest [lindex $keys 0]
    set large {}
    foreach key $keys {
        if {$key eq $largest || [llength [dict get $groups $key]] >= 8} { lappend large $key }
    }
    foreach key $keys {
        if {$key in $large} continue
        lassign [split $key ,] x y
        set nearest $largest
        set best 1e9
        foreach other $large {
            lassign [split $other ,] ox oy
            set distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$distance < $best} {
                set best $distance
                set nearest $other
            }
        }
        dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $key]]
        dict unset groups $key
    }
    return [list $largest $groups]
}

proc place_at_sinks {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    $inst setLocation [expr {$x / $count - [[$inst getMaster] getWidth] / 2}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    lassign [tile_groups $net $output 250000] largest groups
    place_at_sinks $gate [dict get $groups $largest]
    set index 0
    dict for {key iterms} $groups {
        if {$key eq $largest} continue
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_at_sinks $copy $iterms
        incr index
        incr copies
    }
}
puts "clock gates: [llength $gates], copies added: $copies"
global_connect
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement

# CLOCK TREES
# The tree builder's own insertion delays put chains of up to five delay
# buffers ahead of the clock gates, so they are off, and the early branches
# are balanced below.
# Leaf clusters of at most 12 sinks within 30 um, driven by clkbuf_16, keep
# the leaf slew under the 150 ps limit at the typical corner. No net gets
# the tree builder's double spacing: with it, incremental global routing
# stopped on a gated root net with GRT-0183 (heap underflow).
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr none \
    -no_obstruction_aware \
    -no_insertion_delay
set_propagated_clock [all_clocks]

# The root buffers sit in the middle of the die, 1.5 mm from the clock ports
# on the south edge, and nothing else buffers that wire.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 800
detailed_placement

# Leaf and last-level nets that are too slow get one more level. A load
# slew of 0.19 ns at the slow corner, estimated at placement, came to about
# 0.125 ns at the typical corner after routing (run signoff-3's clock nets,
# against the 150 ps limit); parts of at most 0.08 pF by estimate.
source $::env(FLOW_DIR)/clock_split.tcl
split_clock_nets 0.19 0.08 2.015e-4 sky130_fd_sc_hd__clkbuf_16 3

# BALANCE
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/clock_balance.tcl
foreach round {1 2} {
    estimate_parasitics -placement
    balance_clocks {clk s_axi_aclk} 0.75 sky130_fd_sc_hd__clkbuf_2 0.25
    detailed_placement
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
source $::env(FLOW_DIR)/reports.tcl
estimate_parasitics -placement
report_stage cts
report_clock_arrivals cts

write_db $::env(OUT_DB)
