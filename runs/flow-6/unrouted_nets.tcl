read_db $::env(DB)
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set g [llength [$net getGuides]]
  set d 0; foreach it [$net getITerms] { if {[string match *diode* [[[$it getInst] getMaster] getName]]} {incr d} }
  lappend rows "[$net getName] guides $g pins [llength [$net getITerms]] diodes $d"
}
puts "U2: [llength $rows]"
foreach r [lrange $rows 0 15] { puts "U2: $r" }
set nd 0; foreach r $rows { if {![string match "* diodes 0" $r]} {incr nd} }
puts "U2: with diodes $nd"
