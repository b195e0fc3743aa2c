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
    # scan_en only switches in shift mode, whose period is 50 ns and whose
    # input budget is half of it. Repair sees the same window here: 50 ns
    # from a 25 ns input delay, four clk or two s_axi_aclk periods, with the
    # hold check moved back to the launch edge. Otherwise the enable's buffer
    # tree would be squeezed into the functional half cycle.
    set_input_delay -clock clk 25.0 [get_ports scan_en]
    set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
    set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
    source $::env(FLOW_DIR)/rc.tcl
}
