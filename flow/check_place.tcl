source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
source $::env(FLOW_DIR)/rc.tcl

set block [ord::get_db_block]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Warnings that a command prints, as a list of lines.
proc warnings_of {script} {
    utl::teeStringBegin
    uplevel 1 $script
    set text [utl::teeStringEnd]
    return [lsearch -all -inline -regexp [split $text "\n"] {\[WARNING [A-Z]+-[0-9]+\]|^Warning:}]
}

# CONSTRAINTS
# The check runs once for each mode. Any warning while its SDC is read (a
# name that matches nothing, above all) fails it.
set mode $::env(CHECK_MODE)
set sdc $::env([string toupper $mode]_SDC)
foreach line [warnings_of [list read_sdc $sdc]] {
    fail "$mode: $sdc: $line"
}

# ENDPOINTS
# check_setup lists unconstrained endpoints, unclocked registers, ports
# without a delay, loops and clashing clocks.
estimate_parasitics -placement
foreach line [warnings_of {check_setup -verbose}] {
    fail "$mode: $line"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
# Every supply pin sits on its net. Standard cells are not yet on their rows
# after global placement, so check_power_grid judges the grid, the macros and
# the taps alone.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid $net: $message"
    }
}

# SCAN INPUTS
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            fail "scan pin [$inst getName]/$pin is open"
        }
    }
}

# RESULT
set report [open $::env(REPORT_DIR)/check_place_$mode.txt w]
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach line $failures {
    puts $report $line
}
close $report
if {[llength $failures]} {
    error "placement check, $mode mode: [llength $failures] failures"
}
puts "placement check passed in $mode mode"
