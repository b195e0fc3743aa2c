read_db $::env(TDB)
set block [ord::get_db_block]
set n 0; set max 0; set names {}
foreach inst [$block getInsts] {
  if {[string match *__diode_* [[$inst getMaster] getName]]} {
    incr n
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> k]} { if {$k > $max} {set max $k} } else { lappend names [$inst getName] }
  }
}
puts "N: diodes $n max index $max other names [llength $names] [lrange $names 0 5]"
