source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

# SCAN FLOPS
# Each flop becomes its scan twin under the same name. SCD and SCE stay open
# until the chains are stitched by location after global placement.
scan_replace

set scan 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        incr scan
    } else {
        lappend plain [$inst getName]
    }
}
set report [open $::env(REPORT_DIR)/scan.txt w]
puts $report "scan flops $scan"
puts $report "other sequential cells [llength $plain]"
foreach name $plain {
    puts $report "  $name"
}
close $report
if {[llength $plain]} {
    error "[llength $plain] registers have no scan twin, first [lindex $plain 0]"
}

write_db $::env(OUT_DB)
