source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# LAYERS
# Lower layers carry the cell pins and rails, so they are derated most, which
# eases detailed routing at little cost in overflow. Clock nets run on met3
# and met4, whose resistance at the slow corner is an eighth of met1's and
# met2's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/route_global_congestion.rpt \
    -verbose

# TIMING REPAIR
# Parasitics now follow the routes. Slew and capacitance are repaired with a
# margin of 30%, so that the extracted block needs only a few changes in the
# timing ECO. New and resized cells are placed and routed incrementally, and
# setup is repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 800
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_global_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_global_congestion.rpt

# ANTENNAS ON THE GLOBAL ROUTES
# Most nets that break the rule run far on met3 or met4 into a gate that the
# driver reaches only through the layer above. Repair first moves a piece of
# such a wire next to the gate to the upper layer (a jumper) where there is
# room, and puts diodes on the rest, so that the first detailed route
# carries them.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin $::env(ANTENNA_GLOBAL_MARGIN)
check_antennas -report_file $::env(REPORT_DIR)/route_global_antennas.rpt

# Slew, capacitance, setup and hold are repaired once more with the diodes
# in place. Without this, nets that took a dozen diodes left the stage at up
# to 3.8 ns of slew at ss, and two of them were still over 1 ns after the
# timing ECO (run signoff-8).
# Nets that the router took far around their pins get a buffer at the far
# point first (flow/detours.tcl), at the slew that the margin aims at.
source $::env(FLOW_DIR)/detours.tcl
estimate_parasitics -global_routing
set detours [detoured_slow_nets 0.7]
global_route -start_incremental
buffer_detours $detours sky130_fd_sc_hd__buf_16
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 800
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_global_congestion.rpt

check_placement
global_connect

# REPORTS
source $::env(FLOW_DIR)/reports.tcl
estimate_parasitics -global_routing
report_stage route_global
report_clock_arrivals route_global

write_db $::env(OUT_DB)
