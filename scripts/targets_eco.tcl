# FROZEN LAYOUT
# The ECO keeps the macros and the power grid of the base database. The
# sign-off configuration can hold whole layers only, and met1 and met4 carry
# ECO wires beside the rails and straps, so both are compared here with the
# base database in FROZEN_DB.
proc frozen_layout {path} {
    if {![file exists $path]} { error "$path does not exist" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    set units [$block getDbUnitsPerMicron]
    odb::dbDatabase_destroy $database
    return [list $macros $shapes $units]
}

proc check_frozen_layout {} {
    set base_db [setting FROZEN_DB ""]
    lassign [frozen_layout $base_db] base_macros base_shapes units
    lassign [frozen_layout $::database] macros shapes
    note "frozen layout compared with $base_db"

    # MACROS
    set moved {}
    dict for {name place} $base_macros {
        if {![dict exists $macros $name]} {
            lappend moved "$name removed"
        } elseif {[dict get $macros $name] ne $place} {
            lassign [dict get $macros $name] x y orient
            lappend moved [format "%s at %.3f %.3f %s" $name [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
        }
    }
    foreach name [dict keys $macros] {
        if {![dict exists $base_macros $name]} { lappend moved "$name added" }
    }
    set count [dict size $base_macros]
    row "macros as in the base" "$count unchanged" \
        [expr {[llength $moved] ? "[llength $moved] changed, first [lindex $moved 0]" : "$count unchanged"}] \
        [expr {$count > 0 && ![llength $moved]}]

    # POWER GRID
    foreach shape $base_shapes { set was($shape) 1 }
    foreach shape $shapes { set now($shape) 1 }
    set gone [lsort [lmap shape [array names was] { if {[info exists now($shape)]} continue; set shape }]]
    set new [lsort [lmap shape [array names now] { if {[info exists was($shape)]} continue; set shape }]]
    set measured "[array size was] shapes unchanged"
    if {[llength $gone] || [llength $new]} {
        set first [expr {[llength $gone] ? "gone [lindex $gone 0]" : "new [lindex $new 0]"}]
        set measured "[llength $gone] gone, [llength $new] new, first $first"
    }
    row "power grid as in the base" "[array size was] shapes unchanged" $measured \
        [expr {[array size was] > 0 && ![llength $gone] && ![llength $new]}]
}

if {[catch check_frozen_layout message]} {
    lappend errors $message
}
