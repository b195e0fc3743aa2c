source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

set block [ord::get_db_block]

# The clock port behind a flop's clock net, through clock gates and buffers.
proc clock_port {net} {
    if {[dict exists $::port_of $net]} { return [dict get $::port_of $net] }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$pin getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
                    lappend inputs $pin
                }
            }
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                set inputs [$inst findITerm CLK]
            }
            if {[llength $inputs] == 1} {
                set port [clock_port [[lindex $inputs 0] getNet]]
            }
        }
    }
    dict set ::port_of $net $port
    return $port
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

# SCAN FLOPS BY CLOCK
set port_of {}
set flops {clk {} s_axi_aclk {}}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list [$inst getName] [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# CHAIN ORDER
# The flops of a clock are cut into one vertical strip per chain, west to
# east. Each chain runs north through the west half of its strip and back
# south through the east half, so it starts and ends near the scan ports on
# the south edge and joins neighbours only.
proc order_strips {entries count} {
    set entries [lsort -integer -index 1 $entries]
    set size [expr {double([llength $entries]) / $count}]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set strip [lrange $entries [expr {round($i * $size)}] [expr {round(($i + 1) * $size) - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [concat $up $down]
    }
    return $chains
}
set chains [concat [order_strips [dict get $flops clk] 7] [order_strips [dict get $flops s_axi_aclk] 1]]

# STITCHING
# SCD of each flop takes Q of the one before, and SCE takes scan_en. The RTL
# ties scan_out low, so that tie is replaced by the last flop of the chain.
set scan_en [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0
    foreach entry [lindex $chains $chain] {
        set inst [$block findInst [lindex $entry 0]]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_en
        set previous [[$inst findITerm Q] getNet]
        incr length
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set driver [driver_of $tied]
    if {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tied [$input getNet]
        $input connect $previous
    } else {
        $scan_out connect $previous
    }
    set tie [driver_of $tied]
    if {$tie eq "" || ![string match *conb* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] was not tied off by a conb cell"
    }
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    if {[[$tie findITerm LO] getNet] eq "NULL" && [[$tie findITerm HI] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
    }

    set clock [expr {$chain < 7 ? "clk" : "s_axi_aclk"}]
    puts $report [format "chain %d  %-10s %5d flops  first %s  last %s" $chain $clock $length \
        [lindex $chains $chain 0 0] [lindex $chains $chain end 0]]
}
close $report

write_db $::env(OUT_DB)
