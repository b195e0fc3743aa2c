# ANTENNA REPAIR ON THE FINISHED ROUTING
# The antenna rounds (flow/antenna_fix.tcl) put diodes beside the gate, and
# the buffer fallback a buffer in front of it. A net can still break the
# rule after both, at the fallback's own gate or at a gate that is itself a
# buffer, when its long wire runs on the lower layer all the way to the
# gate: in run signoff-4, net29505 ran 719 um on met1 along a channel between
# macro rows into the buffer mouth_189411/A (ratio 2,043.25 against 400), and
# the four diodes beside the gate were joined to it through met2. Such a net
# gets diodes under its long straight segments, one every 150 um, so that
# the router joins each to the wire above it, and is routed again. The final
# stage and the ECO's last repair run this on what the rounds left.

# Straight segments of a net's routed wire: {layer x0 y0 x1 y1} in database
# units. The decoder's codes: 0 to 3 start a path on a layer, 4 and 5 are
# points, 6 and 7 are vias, 12 ends the wire.
proc antenna_net_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $segments }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op <= 3} {
            # PATH, JUNCTION, SHORT and VWIRE start a path on a layer.
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == 4 || $op == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $layer ne "NULL"} {
                lappend segments [list [$layer getName] {*}$last {*}$point]
            }
            set last $point
        } elseif {$op == 6 || $op == 7} {
            set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            set top [$via getTopLayer]
            set layer [expr {$layer ne "" && [$layer getName] eq [$top getName] ? [$via getBottomLayer] : $top}]
        }
    }
    return $segments
}

proc antenna_wire_diodes {pins diode} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $diode]
    set step [expr {150 * $dbu}]
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets [dict create]
    foreach name $pins {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        dict set nets [$net getName] $net
    }
    set index 0
    foreach {name net} $nets {
        set count 0
        foreach segment [antenna_net_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$length < $step} continue
            for {set at [expr {$step / 2}]} {$at < $length} {incr at $step} {
                set x [expr {$x0 + ($x1 == $x0 ? 0 : ($x1 > $x0 ? $at : -$at))}]
                set y [expr {$y0 + ($y1 == $y0 ? 0 : ($y1 > $y0 ? $at : -$at))}]
                while {[$block findInst antenna_wire_diode_$index] ne "NULL"} { incr index }
                set inst [odb::dbInst_create $block $master antenna_wire_diode_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                [$inst findITerm DIODE] connect $net
                incr count
            }
        }
        puts "antenna wire diodes: $count on $name"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The padding holds only while the diodes are legalised: the rows are
    # filled and checked without it.
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    detailed_placement
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
}

# Checks the antennas of the whole block and, where nets break the rule,
# puts diodes under their long wires and routes again. Returns the nets
# still over the ratio, with the report written.
proc antenna_wire_repair {report_file drc_file log_prefix} {
    set violations [check_antennas -report_file $report_file]
    puts "$log_prefix: $violations nets over the antenna ratio"
    if {$violations > 0} {
        puts "$log_prefix: diodes under the long wires of $violations nets"
        antenna_wire_diodes [antenna_violating_pins $report_file] sky130_fd_sc_hd__diode_2
        detailed_route -output_drc $drc_file -verbose 1
        global_connect
        set violations [check_antennas -report_file $report_file]
        puts "$log_prefix: $violations nets over the antenna ratio after the wire diodes"
    }
    return $violations
}
