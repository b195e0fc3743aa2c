# DIODES ON THE GLOBAL ROUTES OF AN INCREMENTAL ROUTE
# After global_route -end_incremental on a routed database, the nets that
# lost their wires have only global routes. repair_antennas then reads the
# detailed wires of the other nets, builds wires from the global routes of
# these, and leaves those wires behind: in trial G of run flow-6 the next
# detailed route started from 22,197 violations (988 off grid on met1)
# instead of 3,664. The built wires are therefore destroyed again. Its
# diodes are kept on the unwired nets only, since a diode on a routed net
# makes that net route again, and in trial G2 66 diodes went on 53 routed
# nets of the base, clock leaves among them, at the margin of the global
# routes. Every cell is locked while the diodes are placed. Returns the
# diodes kept.
#
# repair_antennas names a new diode ANTENNA_<count of diodes + 1>, and
# OpenROAD crashed (signal 11 in RepairAntennas::setDiodeLoc) when that name
# was taken: in trial 20 of run flow-6, 66 diodes taken out left 6,372
# diodes named up to ANTENNA_6438. The new diodes with a number above the
# count therefore take the free numbers below it, so that the names run
# from 1 to the count again. Diodes that were there before keep their
# names.
proc antenna_repair_unrouted {iterations margin log_prefix} {
    set block [ord::get_db_block]
    set unwired {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} { lappend unwired $net }
    }
    set diodes_before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match *__diode_* [[$inst getMaster] getName]]} { dict set diodes_before [$inst getName] 1 }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin $margin
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set unwired_names [dict create]
    foreach net $unwired {
        dict set unwired_names [$net getName] 1
    }
    set kept 0
    set dropped 0
    foreach inst [$block getInsts] {
        if {![string match *__diode_* [[$inst getMaster] getName]] || [dict exists $diodes_before [$inst getName]]} continue
        set net [[$inst findITerm DIODE] getNet]
        if {$net ne "NULL" && [dict exists $unwired_names [$net getName]]} {
            incr kept
        } else {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    antenna_names_dense $diodes_before
    set destroyed 0
    foreach net $unwired {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$log_prefix: [llength $unwired] unrouted nets, $kept diodes on their global routes,\
        $dropped on routed nets taken out, $destroyed temporary wires destroyed"
    return $kept
}

proc antenna_names_dense {diodes_before} {
    set block [ord::get_db_block]
    set count 0
    set taken [dict create]
    set high {}
    foreach inst [$block getInsts] {
        if {![string match *__diode_* [[$inst getMaster] getName]]} continue
        incr count
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            dict set taken $number 1
            if {![dict exists $diodes_before [$inst getName]]} { lappend high [list $number $inst] }
        }
    }
    set free {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $taken $number]} { lappend free $number }
    }
    set renamed 0
    foreach entry [lsort -integer -index 0 $high] {
        lassign $entry number inst
        if {$number <= $count} continue
        if {![llength $free]} { error "diode [$inst getName]: no free number up to $count" }
        set free [lassign $free slot]
        $inst rename ANTENNA_$slot
        incr renamed
    }
    if {[llength $free]} {
        error "diode names: [llength $free] numbers up to $count are free and no new diode is left to take them"
    }
    return $renamed
}
