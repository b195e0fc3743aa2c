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
