source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Port names that start with one of the prefixes, bus bits in index order.
proc ports {args} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach prefix $args {
            if {[string match $prefix $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# MACRO FIELD
set field_y0 1e9
set centre_x0 -1e9
set centre_x1 1e9
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_y0 [expr {min($field_y0, [um [$box yMin]])}]
    if {[$box xMax] < $middle} {
        set centre_x0 [expr {max($centre_x0, [um [$box xMax]])}]
    } else {
        set centre_x1 [expr {min($centre_x1, [um [$box xMin]])}]
    }
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set band [expr {$field_y0 - [um [$die yMin]]}]

# WEST AND EAST
# The cluster input and the point output enter the logic band below the
# macro field, where the front end and the output buffer are placed.
set band_low [format %.0f [expr {0.25 * $band}]]
set band_high [format %.0f [expr {0.75 * $band}]]
set_io_pin_constraint -region left:$band_low-$band_high -group -order \
    -pin_names [ports clu_valid clu_data* clu_ready]
set_io_pin_constraint -region right:$band_low-$band_high -group -order \
    -pin_names [ports pt_valid pt_data* pt_ready]

# NORTH
# The monitor bus enters straight into the central channel.
set north_low [format %.0f [expr {$centre_x0 + 40}]]
set north_high [format %.0f [expr {$centre_x1 - 40}]]
set_io_pin_constraint -region top:$north_low-$north_high -group -order -pin_names [ports mon_in*]

# SOUTH
# mon_out leaves below the central channel, where the monitor's second stage
# sits. AXI lies to its west beside the register file, and the clocks, resets
# and scan ports to its east, near the middle of the clock trees.
set centre [expr {($centre_x0 + $centre_x1) / 2}]
set south_mon_low [format %.0f [expr {$centre - 90}]]
set south_mon_high [format %.0f [expr {$centre + 90}]]
set south_axi_low [format %.0f [expr {$centre - 350}]]
set south_axi_high [format %.0f [expr {$centre - 110}]]
set south_ctl_low [format %.0f [expr {$centre + 110}]]
set south_ctl_high [format %.0f [expr {$centre + 200}]]
set_io_pin_constraint -region bottom:$south_mon_low-$south_mon_high -group -order -pin_names [ports mon_out*]
set_io_pin_constraint -region bottom:$south_axi_low-$south_axi_high -group -order \
    -pin_names [ports s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_r*]
set_io_pin_constraint -region bottom:$south_ctl_low-$south_ctl_high -group -order \
    -pin_names [ports clk rst_n s_axi_aclk s_axi_aresetn scan_en scan_in* scan_out*]

place_pins -hor_layers met3 -ver_layers met2

# PIN SIDES
set report [open $::env(REPORT_DIR)/pins.txt w]
set sides {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {$x <= 0.01} {
        set side west
    } elseif {[um [$box xMax]] >= $die_x1 - 0.01} {
        set side east
    } elseif {$y <= 0.01} {
        set side south
    } else {
        set side north
    }
    dict incr sides $side
    puts $report [format "%-6s %9.3f %9.3f %s" $side $x $y [$bterm getName]]
}
puts $sides
close $report

write_db $::env(OUT_DB)
