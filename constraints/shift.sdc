# CLOCKS
# Both clocks shift at 20 MHz. They keep their functional names and ports.
set shift_period 50.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name s_axi_aclk -period $shift_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high: every flop takes SCD and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM comes with a typical view only, so its arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# SLEW LIMIT
set_max_transition 1.0 [current_design]
# The SRAM view limits its address and mask pins to 0.04 ns, which no
# sky130_fd_sc_hd driver meets at ss_100C_1v60: the clkinv_16 fixed at each
# pin and driven by a buf_12 reaches 0.040 to 0.043 ns (sign-off electrical
# check of run signoff-2). Those pins are held to 0.045 ns, that figure with
# 2 ps of margin. The timer takes set_max_transition only on the design, its
# ports and clocks, so that limit is not set here: sign-off reads it from its
# copy of the SRAM view (signoff/scc.toml), and the own check sram_pin_slew
# holds it at ss, tt and ff on the flow's parasitics. The flow reads a copy
# of the view without the pins' limit (see the Makefile).

# PORT DELAYS
# Every port is given half the shift period against the clock of its
# interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]
set budget [expr {0.5 * $shift_period}]

proc set_port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0.0 $outputs
    }
}

# CORE CLOCK PORTS
set_port_budget $core $budget \
    [get_ports {clu_valid clu_data[*] pt_ready mon_in[*] rst_n}] \
    [get_ports {clu_ready pt_valid pt_data[*] mon_out[*]}]

# AXI4-LITE
set axi_ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr[*] s_axi_r*}
set_port_budget $axi $budget \
    [get_ports -filter "direction == input" $axi_ports] \
    [get_ports -filter "direction == output" $axi_ports]
set_port_budget $axi $budget [get_ports s_axi_aresetn] {}

# SCAN
# Chain 7 holds the s_axi_aclk registers, the other chains the clk registers.
set_port_budget $core $budget \
    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_port_budget $axi $budget [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]
