source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet {g_bank\[0\].u_bank.addr1_pin\[1\]}]

proc show_guides {net} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts "  guide [[$guide getLayer] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]\
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
    }
}

# REROUTE
global_route -start_incremental
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
puts "after incremental global route:"
show_guides $net

# STRAIGHT GUIDE
# OVERRIDE=1 replaces the guides by the 2 x 2 gcells between driver and pin.
if {$::env(OVERRIDE)} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set box [odb::new_Rect 634800 1538700 648600 1552500]
    foreach name {li1 met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
    puts "override:"
    show_guides $net
}

detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
write_db $::env(OUT_DIR)/routed.odb
