# Loads that sit near their source but hang behind a long chain of buffers:
# for each net driven by a gate that is not a buffer, the buffer tree below
# it is walked; a load of a gate that is not a buffer, reached through at
# least two buffers, is listed when it lies within 100 um of the source gate
# and the buffers' hops add up to over 500 um.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc is_buf {inst} { return [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]] }
proc loc {inst} { lassign [$inst getLocation] x y; return [list [expr {$x/$::dbu}] [expr {$y/$::dbu}]] }
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set drv ""
  foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { set drv $it } }
  if {$drv eq "" || [is_buf [$drv getInst]] || [[[$drv getInst] getMaster] isBlock]} continue
  set src [$drv getInst]
  lassign [loc $src] sx sy
  set pending [list [list $net 0 0 $sx $sy]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item n depth length px py
    foreach it [$n getITerms] {
      if {[$it getIoType] ne "INPUT"} continue
      set inst [$it getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} continue
      lassign [loc $inst] x y
      set hop [expr {abs($x-$px)+abs($y-$py)}]
      if {[is_buf $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $depth < 40} { lappend pending [list $out [expr {$depth+1}] [expr {$length+$hop}] $x $y] }
      } elseif {$depth >= 2} {
        set total [expr {$length+$hop}]
        set near [expr {abs($x-$sx)+abs($y-$sy)}]
        if {$near < 100 && $total > 500} {
          lappend found [list [format %.0f $total] [format %.0f $near] $depth [$net getName] [$src getName] [$inst getName]/[[$it getMTerm] getName]]
        }
      }
    }
  }
}
puts "uturn: [llength $found] loads within 100 um of their source behind over 500 um of buffer hops"
foreach f [lsort -integer -decreasing -index 0 $found] { puts "uturn: $f" }
