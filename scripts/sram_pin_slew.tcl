proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "FAIL  sram_pin_slew: setting $name is missing"
    exit 1
}

# SETTINGS
set corner [setting SLEW_CORNER]
set label "sram_pin_slew $corner"
proc fail {text} {
    puts "FAIL  $::label: $text"
    exit 1
}

set database [setting SLEW_DB]
set spef [setting SLEW_SPEF]
set cell_lib [setting SLEW_LIB]
set sram_lib [setting SRAM_LIB_KIT]
set sdc [setting FUNC_SDC constraints/func.sdc]
# Sign-off holds these pins only to the SDC's 1 ns, because its timer takes no
# pin in set_max_transition, so their own limit is checked here.
set limit [setting SRAM_SLEW_LIMIT_NS 0.045]
set expected [setting SRAM_SLEW_PINS 176]
set report_file [setting SLEW_REPORT]
foreach file [list $database $spef $cell_lib $sram_lib $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {![string is double -strict $limit] || $limit <= 0} { fail "limit '$limit' is not a positive number" }

# DESIGN
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
} message]} {
    fail "loading the design: $message"
}

# ADDRESS AND MASK PINS
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[} $name]} continue
        if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/$name is not connected" }
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {[llength $pin] != 1} { fail "the timer finds no single pin [$inst getName]/$name" }
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            fail "no slew at [$inst getName]/$name (rise '$rise', fall '$fall')"
        }
        lappend rows [list [expr {max($rise, $fall)}] $rise $fall "[$inst getName]/$name"]
    }
}
if {[llength $rows] != $expected} {
    fail "[llength $rows] address and mask pins found, $expected expected"
}

# REPORT
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} { incr over }
}
set out [open $report_file w]
puts $out "# Slew at the SRAM address and mask pins, $corner, limit $limit ns"
puts $out "# database $database, parasitics $spef, library [file tail $cell_lib]"
puts $out [format "%-8s %-8s %-8s %s" worst rise fall pin]
foreach row $rows {
    lassign $row worst rise fall name
    puts $out [format "%.4f   %.4f   %.4f   %s" $worst $rise $fall $name]
}
close $out

lassign [lindex $rows 0] worst_slew - - worst_pin
lassign [lindex $rows end] best_slew
set summary [format "%d pins, %.4f to %.4f ns, worst %s, limit %s ns, %d over" \
    [llength $rows] $best_slew $worst_slew $worst_pin $limit $over]
if {$over} {
    puts "FAIL  $label: $summary"
    exit 1
}
puts "PASS  $label: $summary"
