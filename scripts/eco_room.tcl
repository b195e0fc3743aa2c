# Setup slack at ss_100C_1v60 on the inputs that the ECO revision's compare
# feeds or reads: the stall register's D, the clu_ready register's D, and the
# port-1 address and select pins of the eight SRAMs. Reads the final base
# database with the flow's extracted parasitics (the functional SDC, scan_en
# free as in the flow) and prints one line per group with its worst slack.
# Environment: IN_DB, SLOW_SPEF, FAST_SPEF, and what flow/load.tcl reads.
source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

proc worst_setup {label pins} {
    if {[llength $pins] == 0} {
        error "eco_room: no pin for $label"
    }
    set worst ""
    set where ""
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay max -corner slow]
        if {[llength $path] == 0} {
            error "eco_room: no path to [get_full_name $pin]"
        }
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    puts [format "eco_room: %-28s %3d pins  worst setup slack at ss %7.3f ns  at %s" \
        $label [llength $pins] $worst $where]
}

worst_setup "stall register D" [get_pins u_stall.stall_q/D]
worst_setup "clu_ready register D" [get_pins {u_front_end.clu_ready*/D}]
worst_setup "SRAM addr1" [get_pins -hierarchical g_bank*.u_bank.u_sram/addr1*]
worst_setup "SRAM csb1" [get_pins -hierarchical g_bank*.u_bank.u_sram/csb1]
