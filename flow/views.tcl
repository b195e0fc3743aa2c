# HAND-OFF VIEWS
# Each corner's Liberty model is written in a session of its own, because
# with several corners loaded the fast model takes the slow corner's
# clock-to-output times and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)
define_corners $corner
read_liberty -corner $corner $::env(VIEW_LIB)
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $::env(IN_DB)
set ::clock_tree_built 1

# The model is written from the functional SDC without its set_driving_cell,
# since write_timing_model would count that driver into every input arc,
# and the top's own drivers take its place.
set in [open $::env(FUNC_SDC)]
set lines {}
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { lappend lines $line }
}
close $in
set model_sdc [file join $out ${name}_${corner}_model.sdc]
set sdc [open $model_sdc w]
puts $sdc [join $lines "\n"]
close $sdc
read_sdc $model_sdc
file delete $model_sdc
read_spef $::env(SPEF)
write_timing_model -library_name ${name}_$::env(VIEW_LIB_CORNER) -cell_name $name \
    $out/${name}_$::env(VIEW_LIB_CORNER).lib

# Layout abstract once.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
