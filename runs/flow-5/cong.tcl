# Run flow-5: global route of trial F's clock tree database (run flow-4) as the stage runs it, with an overflow report after each negotiation round (3 threads)
source $::env(FLOW_DIR)/load.tcl
load_checkpoint /var/cache/t17/build_F/scc/4_cts.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 50 -verbose -congestion_report_file /var/cache/t18/cong/cong.rpt -congestion_report_iter_step 1
write_guides /var/cache/t18/cong/guides.txt
