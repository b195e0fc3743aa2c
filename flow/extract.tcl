source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

# EXTRACTION
# Parasitics of one corner from the routed wires, written as SPEF. Each
# corner is extracted in a session of its own: extraction drops the router's
# patches from the wires in memory, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_FILE)
write_spef $::env(SPEF_OUT)
