yosys -import

set top $::env(DESIGN_TOP)
set reports $::env(REPORT_DIR)
set slow_lib $::env(SLOW_LIB)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# LIBRARIES
read_liberty -lib $slow_lib
read_liberty -lib $::env(SRAM_LIB)

# RTL
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions]
if {$::env(LANES) ne ""} {
    lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Clock gates and SRAM pin drivers are placed by hand in the RTL. Marked
# keep, no pass may merge, resize or remove them.
setattr -set keep 1 t:sky130_fd_sc_hd__* t:sky130_sram_*

# COARSE SYNTHESIS
# Units stay separate modules up to the cell count. This also stops opt_merge
# from sharing equal registers between lanes or banks.
setattr -mod -set keep_hierarchy 1 *
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v

# REGISTER NAMES
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $slow_lib {*}$dont_use
opt -purge
setundef -zero
# The default script of abc -D sweeps with &fraig and scorr, which did not end
# within half an hour on the multipliers of one unit. This one maps for delay
# the same way and takes seconds.
abc -D $::env(CLOCK_PERIOD_PS) -liberty $slow_lib {*}$dont_use \
    -script "+strash;dc2;&get,-n;&dch,-f;&nf,{D};&put;buffer,-p;upsize,{D};dnsize,{D};stime,-p"
opt_clean -purge

# COUNT BY UNIT
# Each instance is a module of its own here, named UNIT$PATH.
proc count {selection} {
    regexp {(\d+)} [tee -q -s result.string select -count $selection] -> number
    return $number
}
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:blackbox %n]] "\n"] {
    set pattern [string map {[ \\[ ] \\]} $module]
    set unit [lindex [split $module $] 0]
    if {![dict exists $units $unit]} {
        dict set units $unit {instances 0 cells 0 flops 0 gates 0}
    }
    dict with units $unit {
        incr instances
        incr cells [count $pattern/t:sky130_fd_sc_hd__*]
        incr flops [count $pattern/t:sky130_fd_sc_hd__df*]
        incr gates [count $pattern/t:sky130_fd_sc_hd__*dlclkp*]
    }
}
set report [open $reports/synth_cells.txt w]
puts $report [format "%-20s %9s %9s %9s %11s" unit instances cells flops "clock gates"]
set sum {cells 0 flops 0 gates 0}
foreach unit [lsort [dict keys $units]] {
    dict with units $unit {
        puts $report [format "%-20s %9d %9d %9d %11d" $unit $instances $cells $flops $gates]
        dict incr sum cells $cells
        dict incr sum flops $flops
        dict incr sum gates $gates
    }
}
puts $report [format "%-20s %9s %9d %9d %11d" total "" {*}[dict values $sum]]
close $report
tee -q -o $reports/synth_units.txt stat -liberty $slow_lib -top $top

# FLATTEN
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
