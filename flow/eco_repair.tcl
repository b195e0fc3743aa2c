source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set started [clock seconds]

# TIMING REPAIR ON THE ROUTED ECO
# The antenna rounds put hundreds of diodes on the long new loads, and after
# routing the loop from the stall register through the pin multiplexers and
# the compare back to its own input read -0.298 ns at ss in a trial on run
# signoff-3's database, against +0.15 ns estimated at placement. Here the
# drivers are only resized, on the extracted parasitics, since a buffer
# would count against the ECO's limit of 150 added cells: a driver of a pin
# over 0.9 ns takes the strongest size of its cell, and setup is repaired by
# sizing. Resized cells are legalised with every other cell locked, and
# their nets are routed again.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# STRONGER DRIVERS
# A stronger driver loads the gate in front of it more: in run eco-2 the base
# inv_1 of the replay multiplexers became inv_16, and their mux2i_1 drivers
# then reached 1.76 ns. So the drivers are strengthened in rounds until no
# pin is over 0.9 ns, and again after timing repair has resized.
proc strengthen_slow_drivers {} {
    set strengthened 0
    foreach net [get_nets -hierarchical *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set slow [expr {[get_property $driver slew_max] > 0.9}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {$slow} break
            if {[get_property $load slew_max] > 0.9} { set slow 1 }
        }
        if {!$slow} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $name -> base size]} continue
        foreach strength {16 12 8 6 4 3 2} {
            set master [[ord::get_db] findMaster ${base}_$strength]
            if {$master ne "NULL" && $strength > $size} {
                puts "eco_repair: [$inst getName] $name to ${base}_$strength for a pin over 0.9 ns"
                $inst swapMaster $master
                incr strengthened
                break
            }
        }
    }
    return $strengthened
}

proc strengthen_rounds {label} {
    for {set round 1} {$round <= 4} {incr round} {
        set count [strengthen_slow_drivers]
        puts "eco_repair: $label round $round, $count drivers strengthened"
        if {$count == 0} break
    }
}

strengthen_rounds "before timing repair"
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
strengthen_rounds "after timing repair"
report_worst_slack -max
report_worst_slack -min

set locked {}
set touched [dict create]
set resized 0
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_repair: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_repair_congestion.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_repair_drc.rpt -verbose 1
global_connect

# ANTENNAS
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/antenna_fix.tcl
set antennas [antenna_repair $::env(ANTENNA_ROUNDS) $::env(REPORT_DIR)/eco_antennas.rpt \
    $::env(REPORT_DIR)/eco_repair_drc.rpt eco_repair]
if {$antennas > 0} {
    source $::env(FLOW_DIR)/antenna_wire.tcl
    set antennas [antenna_wire_repair $::env(REPORT_DIR)/eco_antennas.rpt \
        $::env(REPORT_DIR)/eco_repair_drc.rpt eco_repair]
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# FIGURES
# Against the base database's cells, as the ECO script listed them, and as
# sign-off counts them: diodes, taps and fill are no cells.
set before [dict create]
set in [open $::env(BASE_CELLS) r]
while {[gets $in line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $in
set cells_added 0
set cells_moved 0
set diodes 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|tapvpwrvgnd)_} $master]} continue
    set name [$inst getName]
    if {[string match *__diode_* $master]} {
        if {![dict exists $before $name]} { incr diodes }
    } elseif {![dict exists $before $name]} {
        incr cells_added
    } elseif {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr cells_moved
    }
}
set summary [format "cells_added %d cells_moved %d resized %d diodes_added %d antennas %d minutes %.1f" \
    $cells_added $cells_moved $resized $diodes $antennas \
    [expr {([clock seconds] - $started) / 60.0}]]
set report [open $::env(REPORT_DIR)/eco.txt a]
puts $report "after repair: $summary"
close $report
puts "eco_repair: $summary"

# VIEWS
write_db $::env(OUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_POWER_NETLIST)
