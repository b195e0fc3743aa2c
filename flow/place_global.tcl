source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Put a cell on the free site nearest to a point, legal and fixed.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target [expr {$y - $height / 2}]
    set index [lsearch -sorted -integer -bisect $::row_ys $target]
    set best {}
    set best_cost 1e12
    for {set step 0} {$step < [llength $::row_ys]} {incr step} {
        set tried 0
        foreach i [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
            if {$i < 0 || $i >= [llength $::row_ys]} continue
            set row_y [lindex $::row_ys $i]
            set dy [expr {abs($row_y - $target)}]
            if {$dy >= $best_cost} continue
            incr tried
            foreach segment [dict get $::rows $row_y] {
                lassign $segment row_x0 row_x1 orient
                set start [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($::site)) * $::site}]
                set reach [expr {max($row_x1 - $start, $start - $row_x0)}]
                for {set shift 0} {$shift * $::site < min($best_cost, $reach)} {incr shift} {
                    foreach x0 [list [expr {$start + $shift * $::site}] [expr {$start - $shift * $::site}]] {
                        set x1 [expr {$x0 + $width}]
                        if {$x0 < $row_x0 || $x1 > $row_x1 || ![is_free $row_y $x0 $x1]} continue
                        set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $x0 $row_y $orient]
                        }
                    }
                }
            }
        }
        if {!$tried && $step > 0} break
    }
    if {$best eq {}} { error "no free site for [$inst getName]" }
    lassign $best x0 row_y orient
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list $x0 [expr {$x0 + $width}]]
    lappend ::fixed $inst
    return [expr {$best_cost / double($::dbu)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

proc driver_of_or_none {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PIN-SIDE CELLS
# The SRAM address and mask pins have a 0.04 ns slew limit, measured from 10%
# to 90%, which is 0.03 ns in the cell library's 20% to 80%. At the slow
# corner only clkinv_16 reaches it into one pin, with an input slew near
# 0.06 ns. So each pin driver of the RTL (found by the net that it drives)
# becomes a clkinv_16, is fixed next to its pin, and gets a buf_12 fixed
# beside it as its own driver. Each read data register (found by the dout1
# net into its D pin) is fixed next to its pin too, because the read data
# leave the SRAM late in the cycle.
set pin_driver [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set report [open $::env(REPORT_DIR)/pin_cells.txt w]
set fixed {}
set drivers 0
set registers 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} continue
        if {[regexp {^(addr0|addr1|wmask0)\[} $pin]} {
            foreach other [$net getITerms] {
                if {[$other getIoType] ne "OUTPUT"} continue
                set driver [$other getInst]
                if {![string match sky130_fd_sc_hd__inv_* [[$driver getMaster] getName]]} {
                    error "[$sram getName]/$pin is driven by [$driver getName], not by an inverter"
                }
                $driver swapMaster $pin_driver
                set distance [place_near $driver {*}[centre $iterm]]
                $net setDoNotTouch 1
                set input [$driver findITerm A]
                set name [$driver getName]
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [get_pins $name/A] \
                    -buffer_name predrive_$drivers -net_name predrive_$drivers
                place_near [driver_of [$input getNet]] {*}[centre $input]
                [$input getNet] setDoNotTouch 1
                $driver setDoNotTouch 1
                puts $report [format "driver    %-40s %-10s %6.1f um" [$sram getName] $pin $distance]
                incr drivers
            }
        } elseif {[regexp {^dout1\[} $pin]} {
            foreach other [$net getITerms] {
                set load [$other getInst]
                if {$load eq $sram || [[$other getMTerm] getName] ne "D"} continue
                set distance [place_near $load {*}[centre $iterm]]
                puts $report [format "register  %-40s %-10s %6.1f um" [$sram getName] $pin $distance]
                incr registers
            }
        }
    }
}
close $report
puts "placed $drivers SRAM pin drivers and $registers read data registers"

# The tie cell of a constant SRAM pin (web0) is placed at that pin, because
# the placer can leave it outside the macro field, 1 mm away.
set ties 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_of_or_none $net]
        if {$driver eq "" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set others 0
        foreach output [$driver getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load getIoType] ne "OUTPUT" && [$load getInst] ne $sram} { incr others }
            }
        }
        if {$others || [$driver getPlacementStatus] eq "FIRM"} continue
        place_near $driver {*}[centre $iterm]
        incr ties
    }
}
puts "placed $ties tie cells at SRAM pins"

# STALL REGISTER
# The stall register drives the replay multiplexers of all eight banks and,
# in the ECO revision, takes the compare of their port-1 pins, so it is fixed
# in the central channel halfway up the macro field.
set west_edge 0
set east_edge 1e12
set field_bottom 1e12
set field_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set field_bottom [expr {min($field_bottom, [$box yMin])}]
    set field_top [expr {max($field_top, [$box yMax])}]
}
set stall_register [$block findInst u_stall.stall_q]
if {$stall_register eq "NULL"} { error "no stall register u_stall.stall_q" }
place_near $stall_register [expr {($west_edge + $east_edge) / 2}] [expr {($field_bottom + $field_top) / 2}]
set box [$stall_register getBBox]
puts [format "stall register at %.1f, %.1f um" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# CHANNEL MOUTHS
# The read, write and north channels lie between SRAMs of one column, and no
# routing layer below met5 crosses an SRAM. A net from the logic band to a
# pin deep in such a channel has a Steiner tree straight across the SRAMs,
# which the global router can only mend by long detours. So every net that
# joins the fixed cells and SRAM pins inside a channel to the rest of the
# block is cut by a buffer fixed at the channel's mouth on the central
# channel. Clock nets are left to the clock tree.
set core [$block getCoreArea]
set channels {}
foreach column {west east} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west [expr {[$box xMax] < ([$core xMin] + [$core xMax]) / 2}]
        if {$west == ($column eq "west")} { lappend boxes $box }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set inner [expr {$column eq "west" ? [[lindex $boxes 0] xMax] : [[lindex $boxes 0] xMin]}]
    set x0 [expr {$column eq "west" ? [$core xMin] : $inner}]
    set x1 [expr {$column eq "west" ? $inner : [$core xMax]}]
    set mouth [expr {$column eq "west" ? $inner + 8 * $dbu : $inner - 8 * $dbu}]
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        set y0 [[lindex $boxes $i] yMax]
        set y1 [expr {$i + 1 < [llength $boxes] ? [[lindex $boxes [expr {$i + 1}]] yMin] : [$core yMax]}]
        lappend channels [list $x0 [expr {$y0 - $dbu}] $x1 [expr {$y1 + $dbu}] $mouth [expr {($y0 + $y1) / 2}]]
    }
}

proc channel_of {x y} {
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $channel }
    }
    return ""
}

# The channel of a terminal that cannot move: an SRAM pin or a fixed cell.
proc terminal_channel {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { return "" }
    if {[[$inst getMaster] isBlock]} {
        return [channel_of {*}[centre $iterm]]
    }
    set box [$inst getBBox]
    return [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set mouths 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set inside {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK clk0 clk1}} { set clock 1 }
        set channel [terminal_channel $iterm]
        if {$channel ne ""} { dict lappend inside $channel $iterm }
    }
    if {$clock || ![dict size $inside]} continue
    dict for {channel terms} $inside {
        if {[llength $terms] == [llength [$net getITerms]] && ![llength [$net getBTerms]]} continue
        set loads {}
        set driven_inside 0
        foreach iterm $terms {
            if {[$iterm getIoType] eq "OUTPUT"} { set driven_inside 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            if {($iterm in $terms) != $driven_inside} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name mouth_$mouths -net_name mouth_$mouths \
            -load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        place_near [driver_of [[lindex $loads 0] getNet]] {*}[lrange $channel 4 5]
        incr mouths
    }
}
puts "buffered $mouths nets at channel mouths"

# GLOBAL PLACEMENT
# Integration builds skip the timing-driven passes, whose two repair rounds
# take most of this stage, because their checks judge the floorplan and the
# constraints, not the timing.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

# The read data registers and the mouth buffers may move again in detailed
# placement and repair.
foreach inst $fixed {
    if {[[$inst getMaster] isSequential] || [string match mouth_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# LEGALIZATION
# The scan chains are ordered, and the floorplan and tap checks judged, on
# legal positions.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

write_db $::env(OUT_DB)
