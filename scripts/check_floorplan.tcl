proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set placed_db [setting PLACED_DB build/scc/3_2_scan_chains.odb]
set floorplan_db [setting FLOORPLAN_DB build/scc/2_1_floorplan.odb]
set settings_file [setting SETTINGS flow/settings.mk]
set limits_file [setting LIMITS signoff/scc.limits.toml]

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# TARGETS
# From the specification's floorplan: a rectangle 1.5 times as tall as wide,
# 46% utilization, eight SRAMs in two columns, eight scan chains.
set target_utilization 46.0
set target_aspect 1.5
set halo 5.0
set west_banks {0 1 2 3}
set east_banks {4 5 6 7}
set sides {
    west  {clu_*}
    east  {pt_*}
    north {mon_in*}
    south {mon_out* s_axi_* clk rst_n scan_*}
}

# SETTINGS
proc read_settings {path} {
    set values {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }
    close $file
    return $values
}
set flow [read_settings $settings_file]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> supply_layer

# The outline is fixed in the settings: the core must be taller than wide
# by the target ratio, within 1%.
lassign [dict get $flow CORE_AREA] core_x0 core_y0 core_x1 core_y1
set flow_aspect [expr {($core_y1 - $core_y0) / double($core_x1 - $core_x0)}]
result [expr {abs($flow_aspect - $target_aspect) <= 0.01 * $target_aspect}] \
    [format "flow sets a core of %.2f x %.2f um, height to width %.3f, target %.1f" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $flow_aspect $target_aspect]
result [expr {[dict get $flow MIN_ROUTING_LAYER] eq "met1" && [dict get $flow MAX_ROUTING_LAYER] eq $top_layer}] \
    "flow routes signals on [dict get $flow MIN_ROUTING_LAYER] to [dict get $flow MAX_ROUTING_LAYER], limit $top_layer"
result [expr {[dict get $flow SUPPLY_LAYER] eq $supply_layer}] \
    "flow puts supply straps on [dict get $flow SUPPLY_LAYER], limit $supply_layer"

# UTILIZATION
# Cells and macros over the core, on the netlist as it stands at the
# floorplan stage, as initialize_floorplan computes it.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $target_utilization) <= 0.5}] \
    [format "utilization %.2f %% at the floorplan stage, target %.1f %%" $utilization $target_utilization]

# OUTLINE
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
result [[$block getDieAreaPolygon] isRect] "die is a rectangle"
result [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
    [format "core %.2f x %.2f um, height over width %.3f, target %.2f" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]

# MACROS
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        result 0 "macro [$inst getName] has no bank index"
        continue
    }
    dict set banks $bank $inst
}
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] "eight banks: [lsort -integer [dict keys $banks]]"

# In R0 the read port lies on the top edge and its side pins on the east side.
proc read_edge {orient} { return [expr {$orient in {R0 MY} ? "top" : "bottom"}] }
proc read_side {orient} { return [expr {$orient in {R0 MX} ? "east" : "west"}] }

foreach column {west east} numbers [list $west_banks $east_banks] {
    set insts {}
    foreach bank $numbers {
        if {[dict exists $banks $bank]} { lappend insts [dict get $banks $bank] }
    }
    if {![llength $insts]} continue
    set xs [lsort -unique [lmap inst $insts {[$inst getBBox] xMin}]]
    result [expr {[llength $xs] == 1}] "banks $numbers stand in one column"
    set inner [expr {$column eq "west" ? "east" : "west"}]
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
    set row 0
    foreach inst $sorted {
        incr row
        set orient [$inst getOrient]
        set wanted [expr {$row % 2 ? "top" : "bottom"}]
        result [expr {[read_side $orient] eq $inner && [read_edge $orient] eq $wanted}] \
            "[$inst getName] in $column row $row is $orient: read port on the [read_edge $orient] edge\
            (wanted $wanted), side pins to the [read_side $orient] (wanted $inner)"
    }
    set upper [[lindex $sorted end] getBBox]
    result [expr {[um [expr {[$core yMax] - [$upper yMax]}]] <= 100}] \
        "the $column column starts at the north edge of the core"
}
set boxes [lmap inst [dict values $banks] {$inst getBBox}]
foreach box $boxes {
    foreach other $boxes {
        if {$box eq $other} continue
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            result 0 "macros overlap at ([um [$box xMin]], [um [$box yMin]])"
        }
    }
}

# KEEP-OUTS
# No row, and no cell, within the halo of a macro, and a routing channel wider
# than the halo on every side of every macro.
set intruding 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $boxes {
        if {[$box xMin] < [$macro xMax] + $halo * $dbu && [$box xMax] > [$macro xMin] - $halo * $dbu &&
            [$box yMin] < [$macro yMax] + $halo * $dbu && [$box yMax] > [$macro yMin] - $halo * $dbu} {
            incr intruding
        }
    }
}
result [expr {$intruding == 0}] "no row within $halo um of a macro ($intruding found)"
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $boxes {
        if {$x > [$macro xMin] - $halo * $dbu && $x < [$macro xMax] + $halo * $dbu &&
            $y > [$macro yMin] - $halo * $dbu && $y < [$macro yMax] + $halo * $dbu} {
            incr inside
        }
    }
}
result [expr {$inside == 0}] "no cell within $halo um of a macro ($inside found)"
set narrowest 1e9
foreach box $boxes {
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    foreach other $boxes {
        if {$box eq $other} continue
        if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
            lappend gaps [expr {abs(([$other xMin] + [$other xMax]) - ([$box xMin] + [$box xMax])) / 2 - ([$box getDX] + [$other getDX]) / 2}]
        }
        if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]} {
            lappend gaps [expr {abs(([$other yMin] + [$other yMax]) - ([$box yMin] + [$box yMax])) / 2 - ([$box getDY] + [$other getDY]) / 2}]
        }
    }
    set narrowest [expr {min($narrowest, [tcl::mathfunc::min {*}$gaps])}]
}
result [expr {[um $narrowest] > 2 * $halo}] [format "narrowest channel beside a macro %.1f um" [um $narrowest]]

# PIN SIDES
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $side }
        }
    }
    incr counted
    if {$found eq "" || [side_of $bterm] ne $found} {
        lappend misplaced "$name on [side_of $bterm] (wanted [expr {$found eq "" ? "none" : $found}])"
    }
}
result [expr {![llength $misplaced]}] "$counted signal pins on their interface's edge [lrange $misplaced 0 4]"

# LAYERS
set wrong {}
set signal_layers {}
foreach layer {met1 met2 met3 met4} {
    lappend signal_layers $layer
    if {$layer eq $top_layer} break
}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne $supply_layer : $layer ni $signal_layers} {
                lappend wrong "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
        if {$layer ne "" && $layer ni $signal_layers} { lappend wrong "net [$net getName] on $layer" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]} {
                lappend wrong "supply [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
result [expr {![llength $wrong]}] "signals on [join $signal_layers ,], supply pins on $supply_layer [lrange $wrong 0 4]"

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers to SCD, and from
# each Q to the next SCD or to its scan_out port.
proc buffer_like {inst} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}
proc successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[buffer_like $inst]} {
                lappend nets [[lindex [lmap pin [$inst getITerms] {
                    expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]}}] 0] getNet]
            }
        }
    }
    return $found
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match *dlclkp* $name]} {
                set source [[$inst findITerm CLK] getNet]
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv)\w*_\d+$} $name]} {
                set source [[$inst findITerm A] getNet]
            }
        }
        if {$source eq "" || $source eq "NULL"} { return "" }
        set net $source
    }
    return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
set sequential 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        incr sequential
    }
}
result [expr {$scan_flops == $sequential}] "$scan_flops of $sequential flops are scan flops"
if {$stitched == 0} {
    puts "NOTE  scan chains are not stitched in $placed_db"
} else {
    set chained 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set wanted [expr {$chain < 7 ? "clk" : "s_axi_aclk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        while {$net ne "NULL" && $length <= $scan_flops} {
            set next [successors $net]
            if {[llength $next] != 1} {
                set end "[llength $next] successors"
                break
            }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                set end $next
                break
            }
            incr length
            lappend clocks [clock_port [[$next findITerm CLK] getNet]]
            set net [[$next findITerm Q] getNet]
        }
        set clocks [lsort -unique $clocks]
        incr chained $length
        result [expr {$end eq "scan_out\[$chain\]" && $clocks eq [list $wanted] && $length > 0}] \
            "chain $chain: $length flops on [join $clocks ,] from scan_in\[$chain\] to $end, wanted $wanted"
    }
    result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the eight chains"
}

# RESULT
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
