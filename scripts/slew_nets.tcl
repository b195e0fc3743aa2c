# Groups the pins of a max_slew report by net: driver, fanout, the half
# perimeter of the cells it joins and antenna diodes, worst first.
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
set nets {}
set source [open $::env(SLEW_REPORT)]
while {[gets $source line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> inst pin slew]} continue
    set object [$block findInst $inst]
    if {$object eq "NULL"} { set object [$block findInst [string map {[ \\[ ] \\]} $inst]] }
    if {$object eq "NULL"} { error "no instance $inst in the database" }
    set net [[$object findITerm $pin] getNet]
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} { dict set nets $name $slew }
}
close $source

set rows {}
dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver "-"
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        } elseif {[string match *diode* [$master getName]]} {
            incr diodes
        } else {
            incr loads
        }
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    set length [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
    lappend rows [list $slew $name $driver $loads $diodes $length]
}
puts [format "%-7s %-8s %6s %6s %9s  %s" slew driver loads diodes hpwl_um net]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew name driver loads diodes length
    puts [format "%7.3f %-8s %6d %6d %9.0f  %s" $slew $driver $loads $diodes $length $name]
}
