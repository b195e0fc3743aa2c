proc read_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner fast $::env(FAST_LIB)
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
}

proc load_checkpoint {database} {
    read_libraries
    read_db $database
}

# The functional SDC, with scan_en left free: shift paths then take part in
# placement and repair, and the sign-off modes hold scan_en by case analysis.
proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    source $::env(FLOW_DIR)/rc.tcl
}
