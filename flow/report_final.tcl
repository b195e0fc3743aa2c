source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)
set ::clock_tree_built 1
read_constraints

# REPORTS
# Timing of the final database with the parasitics extracted for each corner:
# maximum RC at the slow corner, minimum RC at the fast one.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
source $::env(FLOW_DIR)/reports.tcl
report_stage $::env(REPORT_STAGE)
report_clock_arrivals $::env(REPORT_STAGE)
