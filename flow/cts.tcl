source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK TREES
# The tree builder's own insertion delays put chains of up to five delay
# buffers ahead of the clock gates, and the trees spread from 1.6 to 7.4 ns
# at the slow corner. Without them the trees are balanced below.
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -no_insertion_delay
set_propagated_clock [all_clocks]

# The root buffers sit in the middle of the die, 1.5 mm from the clock ports
# on the south edge, and nothing else buffers that wire.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 800
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement

# BALANCE
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/clock_balance.tcl
foreach round {1 2} {
    estimate_parasitics -placement
    balance_clocks {clk s_axi_aclk} 0.9 sky130_fd_sc_hd__clkbuf_2 0.25
    detailed_placement
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
source $::env(FLOW_DIR)/reports.tcl
estimate_parasitics -placement
report_stage cts
report_clock_arrivals cts

write_db $::env(OUT_DB)
