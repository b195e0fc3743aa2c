source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# FUNCTIONAL ECO
# The ECO netlist is synthesised from the patched RTL by the base flow's
# script. Its nets are compared by structure with the netlist that the base
# database was built from: a net is numbered by its cell and the numbers of
# its inputs, down to registers, ports and the cells that the RTL places by
# name, and a buffer takes its input's number. Every ECO net with a number
# that the base netlist also has is taken from the database, and only the
# gates in front of them are copied. The numbering recurses as deep as the
# logic, hence the raised recursion limit.
interp recursionlimit {} 100000

# NETLISTS
proc is_auto {name} {
    return [regexp {^_\d+_$} $name]
}

proc database_name {name} {
    if {[string index $name 0] ne "\\"} { return $name }
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
}

proc output_pins {cell} {
    if {![info exists ::outputs($cell)]} {
        set master [$::db findMaster $cell]
        if {$master eq "NULL"} { error "cell $cell is not in the libraries" }
        set ::outputs($cell) {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { lappend ::outputs($cell) [$mterm getName] }
        }
    }
    return $::outputs($cell)
}

proc read_netlist {tag path} {
    upvar #0 ${tag}_master master ${tag}_inputs inputs ${tag}_driver driver ${tag}_ports ports ${tag}_order order
    set file [open $path]
    set text [read $file]
    close $file
    set ports(input) {}
    set ports(output) {}
    set order {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
            if {$high eq ""} {
                lappend ports($direction) $name
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports($direction) "$name\[$bit\]" }
            }
            continue
        }
        if {![regexp {^(sky130\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
        set master($name) $cell
        lappend order $name
        set outputs [output_pins $cell]
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\S*?)\s*\)} $body] {
            if {$net eq ""} continue
            if {$pin in $outputs} {
                set driver($net) [list $name $pin]
            } else {
                lappend connections $pin $net
            }
        }
        set inputs($name) [lsort -stride 2 -index 0 $connections]
    }
}

proc number {key} {
    if {![info exists ::numbers($key)]} { set ::numbers($key) [incr ::next_number] }
    return $::numbers($key)
}

# Registers that synthesis left unnamed are told apart by their cell, their
# clock and their order in the netlist.
proc name_flops {tag} {
    upvar #0 ${tag}_master master ${tag}_inputs inputs ${tag}_order order ${tag}_flop flop
    foreach inst $order {
        if {![is_auto $inst] || ![dict exists $inputs($inst) CLK]} continue
        set key [list flop $master($inst) [signature $tag [dict get $inputs($inst) CLK]]]
        set flop($inst) [list {*}$key [incr count($key)]]
    }
}

proc signature {tag net} {
    upvar #0 ${tag}_signature known
    if {[info exists known($net)]} { return $known($net) }
    upvar #0 ${tag}_driver driver ${tag}_master master ${tag}_inputs inputs ${tag}_flop flop
    if {![info exists driver($net)]} {
        set key [list port $net]
    } else {
        lassign $driver($net) inst pin
        if {[info exists flop($inst)]} {
            set key [list {*}$flop($inst) $pin]
        } elseif {![is_auto $inst]} {
            set key [list cell $inst $pin]
        } elseif {[regexp {__(buf|clkbuf)_\d+$} $master($inst)]} {
            return [set known($net) [signature $tag [dict get $inputs($inst) A]]]
        } else {
            set key [list $master($inst) $pin]
            foreach {input input_net} $inputs($inst) {
                lappend key $input [signature $tag $input_net]
            }
        }
    }
    set known($net) [number $key]
}

set next_number 0
read_netlist base $::env(BASE_NETLIST)
read_netlist eco $::env(ECO_NETLIST)
array set base_flop {}
array set eco_flop {}
name_flops base
name_flops eco
foreach net [array names base_driver] {
    lappend base_by_signature([signature base $net]) $net
}
foreach net $base_ports(input) {
    lappend base_by_signature([signature base $net]) $net
}
puts "eco: [array size base_master] cells in the base netlist, [array size eco_master] in the ECO netlist"

# CHANGED INPUTS
# Inputs of registers, clock gates, macros and placed pin drivers, and the
# output ports, whose net differs by structure from the base netlist's. New
# registers are made below, where their outputs are read.
set changed {}
foreach inst $eco_order {
    if {[is_auto $inst] && ![info exists eco_flop($inst)]} continue
    if {[info exists eco_flop($inst)]} {
        set base_inst ""
        foreach {other key} [array get base_flop] {
            if {$key eq $eco_flop($inst)} { set base_inst $other }
        }
    } else {
        set base_inst $inst
    }
    if {$base_inst eq "" || ![info exists base_inputs($base_inst)]} continue
    foreach {pin net} $eco_inputs($inst) {
        set before [expr {[dict exists $base_inputs($base_inst) $pin]
            ? [signature base [dict get $base_inputs($base_inst) $pin]] : ""}]
        if {[signature eco $net] ne $before} {
            lappend changed [list $base_inst $pin $net]
        }
    }
}
foreach port $eco_ports(output) {
    if {[signature eco $port] ne [signature base $port]} {
        error "output port $port changes in the ECO, which keeps its ports"
    }
}
if {![llength $changed]} { error "the ECO netlist equals the base netlist" }

# The router keeps the routes of the base from here on, and the fill is put
# back at the end.
set before [dict create]
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set base_cells [open $::env(REPORT_DIR)/eco_base_cells.txt w]
dict for {name place} $before {
    puts $base_cells [list $name {*}$place]
}
close $base_cells
remove_fillers
global_route -start_incremental

# DATABASE NETS
# A base net is found in the database by its driver, whose name the flow
# keeps through sizing and buffering. A gate that repair took out is copied.
proc database_net {base_net} {
    if {![info exists ::base_driver($base_net)]} {
        set bterm [$::block findBTerm [database_name $base_net]]
        return [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
    }
    lassign $::base_driver($base_net) inst pin
    set found [$::block findInst [database_name $inst]]
    if {$found eq "NULL"} { return "" }
    set iterm [$found findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [$iterm getNet]
}

# NEW GATES
# realize returns {old NET} for a net that the database has, or {new NET}.
# ECO buffers are left out: the nets are short, and the base keeps its own.
# A register that only the ECO netlist has is made under its own name, since
# equivalence pairs registers by name.
set added 0
set new_cells {}
set new_nets {}
set old_pins {}
# The base turned every register into its scan twin before placement, and
# synthesis of the ECO netlist gives plain registers, so a new register is
# made as its twin. It is stitched into a chain once it has its place (SCAN
# CHAINS below).
proc scan_twin {cell name} {
    set master [$::db findMaster $cell]
    if {![$master isSequential] || [string match *dlclkp* $cell]} { return $cell }
    if {![regsub {^sky130_fd_sc_hd__(df\w+)$} $cell {sky130_fd_sc_hd__s\1} twin] || [$::db findMaster $twin] eq "NULL"} {
        error "new register $name is a $cell, which has no scan twin"
    }
    return $twin
}

proc realize {net} {
    if {[info exists ::realized($net)]} { return $::realized($net) }
    set signature [signature eco $net]
    if {[info exists ::base_by_signature($signature)]} {
        foreach base_net $::base_by_signature($signature) {
            set found [database_net $base_net]
            if {$found ne ""} { return [set ::realized($net) [list old $found]] }
        }
    }
    if {![info exists ::eco_driver($net)]} { error "ECO net $net has no driver and no match in the database" }
    lassign $::eco_driver($net) inst pin
    if {(![is_auto $inst] && [info exists ::base_master($inst)]) || [info exists ::eco_flop($inst)]} {
        error "ECO cell $inst is not in the database"
    }
    set cell $::eco_master($inst)
    if {[regexp {__(buf|clkbuf)_\d+$} $cell]} {
        return [set ::realized($net) [realize [dict get $::eco_inputs($inst) A]]]
    }
    if {![info exists ::created($inst)]} {
        incr ::added
        set name [expr {[is_auto $inst] ? "eco_$::added" : [database_name $inst]}]
        set ::created($inst) [odb::dbInst_create $::block [$::db findMaster [scan_twin $cell $name]] $name]
        lappend ::new_cells $::created($inst)
        set fresh 1
    }
    set output [odb::dbNet_create $::block eco_net_${::added}_$pin]
    lappend ::new_nets $output
    [$::created($inst) findITerm $pin] connect $output
    set ::realized($net) [list new $output]
    if {[info exists fresh]} {
        foreach {input input_net} $::eco_inputs($inst) {
            set source [realize $input_net]
            set iterm [$::created($inst) findITerm $input]
            if {[lindex $source 0] eq "new"} {
                $iterm connect [lindex $source 1]
            } else {
                lappend ::old_pins [list $iterm [lindex $source 1]]
            }
        }
    }
    return $::realized($net)
}

# SINKS
# A register's own hold or repair buffer stays in front of it: the new logic
# drives the start of a chain of single-load buffers.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

set lost {}
set sinks {}
set report [open $::env(REPORT_DIR)/eco.txt w]
foreach entry $changed {
    lassign $entry inst pin net
    set iterm [[$block findInst [database_name $inst]] findITerm $pin]
    while {[$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [[$iterm getNet] isDoNotTouch]
            || [llength [signal_loads [$iterm getNet]]] != 1 || [llength [[$iterm getNet] getBTerms]]} break
        set iterm [[$driver getInst] findITerm A]
    }
    set source [realize $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend lost [$iterm getNet]
        $iterm disconnect
    }
    if {[lindex $source 0] eq "new"} {
        $iterm connect [lindex $source 1]
    } else {
        lappend old_pins [list $iterm [lindex $source 1]]
    }
    puts $report [format "input     %-50s %s" [database_name $inst]/$pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend sinks [$iterm getInst]
}
puts "eco: [llength $changed] inputs change, $added cells copied from the ECO netlist"

# COPIES OF OLD NETS
# An old net and the nets behind its buffers carry the same value. Each new
# load is joined to the copy whose driver is nearest, so that no new wire
# runs back to a distant driver or to an input port.
proc location_of {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

proc copies_of {net} {
    if {[info exists ::copies($net)]} { return $::copies($net) }
    set found {}
    set pending [list $net]
    while {[llength $pending] && [llength $found] < 2000} {
        set pending [lassign $pending next]
        if {![$next isDoNotTouch] && ![llength [$next getBTerms]] && [location_of $next] ne ""} {
            lappend found [list $next {*}[location_of $next]]
        }
        foreach iterm [signal_loads $next] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    if {![llength $found]} { lappend found [list $net {*}[location_of $net]] }
    set ::copies($net) $found
}

# A clock pin is joined to the leaf of the tree that clocks the nearest
# register, and a new register is placed beside that register.
proc candidates {net clocked} {
    if {[info exists ::candidates($net,$clocked)]} { return $::candidates($net,$clocked) }
    set found {}
    foreach copy [copies_of $net] {
        if {!$clocked} {
            lappend found $copy
            continue
        }
        foreach iterm [signal_loads [lindex $copy 0]] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [list [lindex $copy 0] {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    if {![llength $found]} { error "[$net getName] clocks no register" }
    set ::candidates($net,$clocked) $found
}

proc nearest_copy {net x y clocked} {
    set best ""
    foreach candidate [candidates $net $clocked] {
        lassign $candidate copy cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $copy $distance $cx $cy]
        }
    }
    return $best
}

# NEW REGISTERS
set new_flops {}
foreach inst $new_cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend new_flops $inst }
}
puts "eco: [llength $new_flops] new registers, made as scan twins"

# PLACEMENT
# The new gates start at the mean place of the changed registers and move to
# the mean of what they connect to. Only they are legalised: every other cell
# is locked around detailed placement.
set anchor_x 0
set anchor_y 0
foreach inst $sinks {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x / [llength $sinks]}]
    set anchor_y [expr {$anchor_y + $y / [llength $sinks]}]
}
foreach inst $new_cells {
    set position($inst) [list $anchor_x $anchor_y]
}
foreach entry $old_pins {
    lassign $entry iterm net
    lappend attached([$iterm getInst]) [expr {[[$iterm getMTerm] getName] eq "CLK"}] $net
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        lassign $position($inst) x y
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lappend points [expr {[info exists position($neighbour)] ? $position($neighbour) : [$neighbour getLocation]}]
            }
        }
        set clock ""
        if {[info exists attached($inst)]} {
            foreach {clocked net} $attached($inst) {
                if {$clocked} {
                    set clock $net
                    continue
                }
                lappend points [lrange [nearest_copy $net $x $y 0] 2 3]
            }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set position($inst) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        if {$clock ne ""} {
            set position($inst) [lrange [nearest_copy $clock {*}$position($inst) 1] 2 3]
        }
    }
}

foreach inst $new_cells {
    $inst setLocation {*}$position($inst)
    $inst setPlacementStatus PLACED
}
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists position($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each old net is joined where the legal place of its new load is.
set touched [dict create]
set register_taps [dict create]
foreach entry $old_pins {
    lassign $entry iterm net
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lassign [nearest_copy $net $x $y [expr {[[$iterm getMTerm] getName] eq "CLK"}]] copy distance
    $iterm connect $copy
    dict set touched [$copy getName] $copy
    puts $report [format "old net   %-50s %-40s %8.1f um" [$copy getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    set driver [driver_of $copy]
    if {[[$iterm getMTerm] getName] ne "CLK" && $driver ne "" && ![[[$driver getInst] getMaster] isBlock]
        && [[[$driver getInst] getMaster] findMTerm CLK] ne "NULL"
        && $distance > 100 * [$block getDbUnitsPerMicron]} {
        dict lappend register_taps [$copy getName] $iterm
    }
}

# TAP BUFFERS
# A new load far from a base register is driven by a buffer of its own beside
# the register, so that the register's net gains only that buffer's input and
# repair has no reason to resize the register. In run flow-7 repair resized
# three of bank 2's replay registers for the new loads, legalisation moved
# them among the pin cells of the macro field, and the ECO's detailed route
# stopped with DRT-1231 (no access point on the output of clkbuf_leaf_40_clk
# beside them).
set tap_buffers {}
foreach name [lsort [dict keys $register_taps]] {
    set net [$block findNet $name]
    set register [[driver_of $net] getInst]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] eco_tap_[llength $tap_buffers]]
    set output [odb::dbNet_create $block eco_tap_net_[llength $tap_buffers]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [dict get $register_taps $name] {
        $iterm connect $output
    }
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    lappend new_cells $buffer
    lappend new_nets $output
    dict set touched [$output getName] $output
    puts $report [format "tap       %-50s %-40s %3d loads" $name [$buffer getName] [llength [dict get $register_taps $name]]]
}
if {[llength $tap_buffers]} {
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $tap_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $tap_buffers] tap buffers beside base registers"

# DEAD LOGIC
# Old gates whose outputs no longer reach a load are removed, with the
# antenna diodes of their nets, back to the first gate that still has one.
set removed 0
set pending [lmap net $lost {$net getName}]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
        dict set touched [$net getName] $net
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [$master findMTerm CLK] ne "NULL"
            || [$master findMTerm GATE] ne "NULL"} {
            dict set touched [$net getName] $net
            continue
        }
        set outputs_dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && [llength [signal_loads [$iterm getNet]]]} {
                set outputs_dead 0
            }
        }
        if {!$outputs_dead} {
            dict set touched [$net getName] $net
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                lappend pending [$input getName]
            }
        }
        puts $report [format "removed   %-50s %s" [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach iterm [$net getITerms] {
        puts $report [format "removed   %-50s %s" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        odb::dbInst_destroy [$iterm getInst]
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# SCAN CHAINS
# Each new register goes into the chain in front of the nearest chained
# register on its own clock leaf, which is not the first of its chain: it
# takes that register's scan input, and passes its own output on. Both then
# share one leaf, so the new shift path has no skew. The chains are traced
# again from the scan inputs, and their report takes the new lengths.
proc scan_driver {net} {
    # The cell behind a net, through buffers and inverters, or "" at a port.
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc scan_loads {net} {
    # Scan inputs and scan-out ports reached from a net through buffers.
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        foreach bterm [$next getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [signal_loads $next] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

set spliced 0
foreach flop $new_flops {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set best ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $flop || [[$iterm getMTerm] getName] ne "CLK" || [lsearch -exact $new_flops $other] >= 0} continue
        set scd [$other findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
        set previous [scan_driver [$scd getNet]]
        if {$previous eq "" || [$previous findITerm SCD] eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    }
    if {$best eq ""} { error "new register [$flop getName]: no chained register on its clock leaf" }
    set next [lindex $best 0]
    set scan_in [[$next findITerm SCD] getNet]
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} { error "new register [$flop getName] drives no net" }
    [$flop findITerm SCD] connect $scan_in
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $q
    foreach net [list $scan_in $q [[$next findITerm SCE] getNet]] {
        dict set touched [$net getName] $net
    }
    puts $report [format "scan      %-50s in front of %s" [$flop getName] [$next getName]]
    incr spliced
}

set chain_report [open $::env(REPORT_DIR)/scan_chains.txt w]
set base_chains [open $::env(BASE_CHAINS_REPORT) r]
set chained 0
while {[gets $base_chains line] >= 0} {
    if {![regexp {^chain (\d+)\s+(\S+)\s+\d+ flops} $line -> chain clock]} {
        error "cannot read line of $::env(BASE_CHAINS_REPORT): $line"
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after [llength $members] registers"
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} { error "chain $chain ends at $what" }
            break
        }
        lappend members [$what getName]
        set net [[$what findITerm Q] getNet]
    }
    incr chained [llength $members]
    puts $chain_report [format "chain %d  %-10s %5d flops  first %s  last %s" $chain $clock [llength $members] \
        [lindex $members 0] [lindex $members end]]
}
close $base_chains
close $chain_report
puts "eco: $spliced new registers stitched into the chains, $chained registers in all chains"

# TIMING REPAIR
# Synthesis sized the copied gates for a cone inside one unit, and here they
# drive wires of up to 1 mm between the macro field's pins, the stall
# register and clu_ready: in run eco-0, copied a2111oi_0 and mux2i_1 gates
# and a base inv_1 with a new load 1 mm away left -13.8 ns at the slow
# corner. Slew, capacitance and setup are therefore repaired on parasitics
# estimated from the placement, which puts buffers on the long wires and
# sizes the gates on the failing paths. The base meets timing with margin,
# so repair works on the new paths. Cells that repair left as they were stay
# locked while its buffers and resized cells are legalised.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Repair may buffer only the new nets and the old nets that gained or lost
# a load: in a trial on run signoff-3's database, repair of every net put
# 93 buffers in, more than the ECO's limit of cells allows next to the 58
# copied gates. Every other net is marked dont_touch until repair is done.
set free [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set free [$net getName] 1 }
    }
}
foreach name [dict keys $touched] { dict set free $name 1 }
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $free [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts "eco: [dict size $free] nets open to repair, [llength $held] held"
# Without a wire length limit, since on the 45 taps over 800 um a buffer
# each would pass the limit of cells too; slew and capacitance still hold.
estimate_parasitics -placement
repair_design
# Buffers of the base are kept: a removed cell counts against the frozen
# placement. The margin toward the base's own is taken by sizing after
# routing (flow/eco_repair.tcl), since here the new paths need buffers and
# the buffers of the long wires leave few of the ECO's 150 added cells.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal
foreach net $held {
    $net setDoNotTouch 0
}
# A base register that repair resized is named in the log: none should be,
# since the far new loads have tap buffers. Holding the registers
# dont_touch instead stops repair (RSZ-3009, insert_buffer on the output of
# u_stall.load_q in run flow-7).
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set resized_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && ![dict exists $new_names $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"
        && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized_registers $name
    }
}
puts "eco: [llength $resized_registers] base registers resized by repair [lrange $resized_registers 0 9]"
set locked {}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr repaired
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: timing repair added or resized $repaired cells"
report_worst_slack -max
report_worst_slack -min

# ROUTING
# The new nets, the old nets with new loads and those that lost one are
# routed again, and nothing else.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
# The rerouted nets take their diodes on the global routes, so that the
# detailed route carries them: in trial G2 of run flow-6 the route then left
# 10 nets over the antenna ratio, against 54 without (trial of run
# signoff-9), each of which had cost a round of one whole-block detailed
# route.
source $::env(FLOW_DIR)/antenna_unrouted.tcl
antenna_repair_unrouted 3 $::env(ANTENNA_GLOBAL_MARGIN) eco
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
global_connect
puts [format "eco: routed after %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]

# ANTENNAS
# The few nets left over the ratio are repaired in rounds, each routed at
# once. Diodes left for the repair stage's route would not do: after a
# detailed route, repair_antennas takes the wires off the nets that it
# repairs, and in trial 20 of run flow-6 the database then held 129 nets
# without a wire, which the repair stage's extraction missed. Their drivers
# were left weak, and after that stage's route three replay inverters drove
# 1.2 ns of slew. Every cell stays locked while repair places its diodes.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/antenna_fix.tcl
set antennas [antenna_repair $::env(ANTENNA_ROUNDS) $::env(REPORT_DIR)/eco_antennas.rpt \
    $::env(REPORT_DIR)/eco_drc.rpt eco]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL
# The padding is only kept while cells are legalised. The base filled and
# checked its rows without it.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# FIGURES
# As sign-off counts them: diodes, taps and fill are no cells.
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
set summary [format "cells_added %d cells_moved %d nets_rerouted %d cells_removed %d diodes_added %d antennas %d minutes %.1f" \
    $cells_added $cells_moved [dict size $touched] $removed $diodes $antennas [expr {([clock seconds] - $started) / 60.0}]]
puts $report $summary
close $report
puts "eco: $summary"

# VIEWS
write_db $::env(OUT_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_POWER_NETLIST)
