# Run flow-5: writes the global route guides kept in a database in the format of write_guides
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    puts $out [$net getName]
    puts $out "("
    foreach g [$net getGuides] {
        set b [$g getBox]
        puts $out "[$b xMin] [$b yMin] [$b xMax] [$b yMax] [[$g getLayer] getName]"
    }
    puts $out ")"
}
close $out
