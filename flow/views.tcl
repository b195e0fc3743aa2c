# HAND-OFF VIEWS
# Each corner's Liberty model is written in a session of its own, because
# with both corners loaded the fast model takes the slow corner's
# clock-to-output times and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)
define_corners $corner
read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF)

# The model leaves out the SDC's port drivers, since the top's own drivers
# take their place.
set_drive 0 [all_inputs]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

# Layout abstract and constraints once, with the slow corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_sdc -no_timestamp $out/$name.sdc
}
