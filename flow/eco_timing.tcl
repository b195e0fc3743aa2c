source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/reports.tcl

# TIMING ECO ON THE ROUTED BLOCK
# Slack is read from parasitics extracted from the routed wires. Setup and
# hold are repaired with a margin, only new and resized cells move, and only
# the nets whose pins were added, moved or resized are routed again.
# The parasitics were extracted from this database in sessions of their own,
# maximum RC for the slow corner and minimum RC for the fast one.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
report_stage eco_timing_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SRAM PIN ROUTES
# An SRAM address or mask pin over 0.043 ns at ss (its 0.045 ns limit less
# 2 ps) is routed again inside one guide box per layer over the gcells
# between its driver and the pin. The global router can send such a net
# round a congested gcell at the macro's edge, and a plain second route
# takes the same detour.
set sram_pin_limit 0.043
set straight {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^(addr0|addr1|wmask0)\[} $pin_name] || $net eq "NULL"} continue
        set slew [get_property [get_pins "[$inst getName]/$pin_name"] slew_max]
        if {$slew <= $sram_pin_limit} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { set driver $other }
        }
        if {$driver eq ""} { error "[$inst getName]/$pin_name has no driver" }
        puts [format "eco_timing: %s/%s reads %.4f ns at ss and is routed again straight" \
            [$inst getName] $pin_name $slew]
        lappend straight [list $net $driver $iterm]
    }
}

global_route -start_incremental

# Slew and capacitance were repaired with a margin of 30% at global route, on
# estimates that every net has, so the routed block needs only a few changes.
# Repair here works on the extracted parasitics and leaves out the two
# smallest buffer sizes, since a net that it splits has no parasitics until
# the next extraction. Clock nets are left as the tree stage built them.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}
repair_design -slew_margin 10 -cap_margin 10

# On extracted parasitics repair mostly resizes, and it can leave a driver
# whose wire dominates: in a trial on signoff-3's placed database a buf_4 at
# a channel mouth drove 900 um to the din0[29] pins of banks 5 and 6, which
# read 1.078 ns at ss against the 1 ns limit after both repairs. A driver of
# a pin still over 0.9 ns takes the strongest size of its cell.
set strengthened 0
foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set slow 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $load slew_max] > 0.9} { set slow 1; break }
    }
    if {!$slow} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $name -> base size]} continue
    foreach strength {16 12 8 6} {
        set master [[ord::get_db] findMaster ${base}_$strength]
        if {$master ne "NULL" && $strength > $size} {
            puts "eco_timing: [$inst getName] $name to ${base}_$strength for a load over 0.9 ns"
            $inst swapMaster $master
            incr strengthened
            break
        }
    }
}
puts "eco_timing: $strengthened drivers strengthened"
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# Cells that repair did not touch are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets with a pin on a new, resized or moved cell lose their wires and are
# routed again.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach entry $straight {
    set wire [[lindex $entry 0] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_timing: $changed cells added, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_timing_congestion.rpt

# The straight guides of the SRAM pin nets, on the global routing grid.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc grid_below {lines value} {
    set below [lindex $lines 0]
    foreach line $lines {
        if {$line <= $value} { set below $line }
    }
    return $below
}
proc grid_above {lines value end} {
    foreach line $lines {
        if {$line > $value} { return $line }
    }
    return $end
}
set tech [[ord::get_db] getTech]
foreach entry $straight {
    lassign $entry net driver pin
    set a [$driver getBBox]
    set b [$pin getBBox]
    set box [odb::new_Rect \
        [grid_below $grid_x [expr {min([$a xMin], [$b xMin])}]] \
        [grid_below $grid_y [expr {min([$a yMin], [$b yMin])}]] \
        [grid_above $grid_x [expr {max([$a xMax], [$b xMax])}] [$die xMax]] \
        [grid_above $grid_y [expr {max([$a yMax], [$b yMax])}] [$die yMax]]]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach name {li1 met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "eco_timing: %s guided in %.1f %.1f %.1f %.1f um" [$net getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "eco_timing: [llength $straight] SRAM pin nets routed again straight"

# DETAILED ROUTE
# One route joins the changed nets and the diodes that the antenna stage put
# on the nets left over the ratio. Rounds of diodes follow only if nets still
# break the rule.
detailed_route -output_drc $::env(REPORT_DIR)/eco_timing_drc.rpt -verbose 1
global_connect
source $::env(FLOW_DIR)/antenna_fix.tcl
antenna_repair $::env(ANTENNA_ROUNDS) $::env(REPORT_DIR)/eco_timing_antennas.rpt \
    $::env(REPORT_DIR)/eco_timing_drc.rpt eco_timing

write_db $::env(OUT_DB)
