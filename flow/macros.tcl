source $::env(FLOW_DIR)/load.tcl
load_checkpoint $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# SRAMS
# The bank index comes from the generate scope g_bank[B] of the wrapper.
set master_name sky130_sram_2kbyte_1rw1r_32x512_8
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] has no bank index in its name"
    }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7 of $master_name, found [lsort [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# CHANNELS
# Every macro keeps a channel on each side, since all four sides carry pins
# (port 1 on the read edge and the inner side, port 0 on the write edge and
# the outer side). Signal routing below met5 cannot cross a macro, so all of
# it runs in these channels. Usable tracks are taken as half of met2 and met4
# (vertical, 3.26 tracks/um) or of met1 and met3 (horizontal, 4.41 tracks/um).
#
# Read channel: the dout1 edges of two macros, 64 read data registers and
# their 64 outputs to the central channel, plus addr1[1:0] and clk1 of both,
# about 72 horizontal nets, or 33 um. Channels under 60 um between these SRAMs
# overflow in global routing at their mouths, so 60 um is kept.
set read_channel 60.0
# Write channel: the din0 edges of two macros (64 pins on one 32-bit write
# bus), addr0[1:0], wmask0, addr1[8:7] and their pin drivers, about 50
# nets. The same 60 um is kept for the pin access of 64 din0 pins.
set write_channel 60.0
# North channel: the din0 edge of one macro per column, and the path of
# mon_in from the north edge into the central channel.
set north_channel 60.0
# Outer channel: addr0[8:2], csb0, web0 and clk0 on the outer side of each
# macro with their seven pin drivers, about 40 nets of four macros running
# north, so 25 um of tracks and a row of drivers. Rows narrower than 14 um
# would get no tap, so the channel is made 40 um.
set outer_channel 40.0
# Central channel: the 97-bit monitor bus, 256 read data bits, eight port-1
# addresses with their chip selects (80 nets) and the write bus (32 data, 9
# address and 4 mask bits, eight chip selects) run north and south here: 486
# nets at 1.63 usable tracks/um need 298 um, before the cells of the read
# capture and crossbar.
set central_min 298.0
# Cells keep this distance from every macro edge for pin access.
set halo 5.0

# COLUMNS
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set west_x [expr {$core_x0 + $outer_channel}]
set east_x [expr {$core_x1 - $outer_channel - $width}]
set central [expr {$east_x - $west_x - $width}]
if {$central < $central_min} {
    error [format "central channel %.1f um, needs %.1f um" $central $central_min]
}

# ROWS
# Rows 1 to 4 run from south to north. In R0 the read port (dout1) lies on
# the top edge, so rows 1 and 3 stand upright and rows 2 and 4 are mirrored
# about x: rows 1 and 2 share read channel B, rows 3 and 4 read channel A,
# and rows 2 and 3 share a write channel. The east column is the mirror
# image about y, which turns the read port's side pins to the centre.
set orient {west {1 R0 2 MX 3 R0 4 MX} east {1 MY 2 R180 3 MY 4 R180}}
# Global routing cells are 6.9 um (15 met2 tracks) from the die origin. The
# global router reaches the dout1 pins of these SRAMs when their edge lies
# 0.8 um past a cell boundary, and overflows at offsets such as 2.5 or 3.6 um,
# so every read edge is moved down onto that offset.
set gcell 6.9
set past 0.8
set top [expr {$core_y1 - $north_channel}]
set row_y {}
foreach row {4 3 2 1} {
    set y [expr {$top - $height}]
    if {$row % 2} {
        set edge [expr {floor(($y + $height - $past) / $gcell) * $gcell + $past}]
        set y [expr {$edge - $height}]
    } else {
        set y [expr {floor(($y + $past) / $gcell) * $gcell - $past}]
    }
    set y [expr {round($y * $dbu) / double($dbu)}]
    dict set row_y $row $y
    set top [expr {$y - ($row % 2 ? $write_channel : $read_channel)}]
}

# PLACEMENT
set report [open $::env(REPORT_DIR)/macros.txt w]
dict for {bank inst} $banks {
    set column [expr {$bank < 4 ? "west" : "east"}]
    set row [expr {$bank % 4 + 1}]
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set x [expr {round($x / 0.46) * 0.46}]
    set y [dict get $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $orient $column $row] -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set line [format "bank %d  %-5s row %d  %-4s  (%.3f, %.3f) (%.3f, %.3f)  %s" $bank $column $row \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
    puts $line
    puts $report $line
}
puts $report [format "central channel %.2f um, outer channels %.2f um" $central $outer_channel]
close $report

# PLACEMENT BLOCKAGES
# The placer would fill the channels between SRAMs with logic, and global
# routing would then overflow at their mouths. Soft blockages keep the placer
# out of the read, write, north and outer channels. The cells that belong at
# the pins are placed there by hand before global placement.
set field_y0 [expr {[dict get $row_y 1] - $halo}]
set field_y1 [um [$core yMax]]
set west_x1 [expr {$west_x + $width + $halo}]
set east_x0 [expr {$east_x - $halo}]
foreach {x0 x1} [list $core_x0 $west_x1 $east_x0 $core_x1] {
    set y0 $field_y0
    foreach row {1 2 3 4} {
        set y [dict get $row_y $row]
        if {$y - $halo > $y0} {
            create_blockage -soft -region [list $x0 $y0 $x1 [expr {$y - $halo}]]
        }
        set y0 [expr {$y + $height + $halo}]
    }
    create_blockage -soft -region [list $x0 $y0 $x1 $field_y1]
}
foreach {x0 x1} [list $core_x0 [expr {$west_x - $halo}] [expr {$east_x + $width + $halo}] $core_x1] {
    create_blockage -soft -region [list $x0 $field_y0 $x1 $field_y1]
}

write_db $::env(OUT_DB)
