# Run flow-5: pin bounding box of each signal net of a database (DB, OUT)
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set b [$net getTermBBox]
    puts $out "[$net getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
close $out
