source $::env(FLOW_DIR)/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

# OUTLINE
initialize_floorplan -site unithd \
    -die_area $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)

# TRACKS
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# SIZES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
foreach line [list \
    [format "die        %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "core       %.2f x %.2f um at (%.2f, %.2f)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
        [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]] \
    [format "core area  %.0f um2" $core_area] \
    [format "cells      %.0f um2" $cell_area] \
    [format "macros     %.0f um2" $macro_area] \
    [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $line
    puts $report $line
}
close $report

# TIE CELLS
# One tie cell per constant load, so that no tie net spans the block. Their
# loads are not placed yet, so the ties are left for global placement.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus NONE
    }
}

write_db $::env(OUT_DB)
