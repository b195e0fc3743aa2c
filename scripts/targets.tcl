package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set database [setting TARGETS_DB build/scc/6_final.odb]
set floorplan_db [setting FLOORPLAN_DB [file join [file dirname $database] 2_1_floorplan.odb]]
set bench_report [setting BENCH_REPORT build/signoff/scc/report.json]
set lanes [setting LANES 8]
if {$lanes ni {4 8}} {
    puts "FAIL  targets: LANES is '$lanes', not 4 or 8"
    exit 1
}

set rows {}
set failures 0
set ideal 0
proc row {target limit measured ok} {
    set status [expr {$ok eq "ideal" ? "IDEAL" : ($ok ? "PASS" : "FAIL")}]
    if {$status eq "FAIL"} { incr ::failures }
    lappend ::rows [list $target $limit $measured $status]
}
proc note {text} { puts "NOTE  $text" }
proc ns {seconds} { return [format %.3f [expr {$seconds * 1e9}]] }

proc print_table {} {
    set widths {0 0 0 0}
    set header {Target Limit Measured Result}
    foreach line [concat [list $header] $::rows] {
        set next {}
        foreach cell $line width $widths { lappend next [expr {max($width, [string length $cell])}] }
        set widths $next
    }
    lassign $widths a b c d
    puts ""
    puts [format "%-${a}s  %-${b}s  %-${c}s  %s" {*}$header]
    puts [string repeat - [expr {$a + $b + $c + $d + 6}]]
    foreach line $::rows {
        puts [format "%-${a}s  %-${b}s  %-${c}s  %s" {*}$line]
    }
    puts ""
}

# TARGETS
# From the floorplan, clocking and size sections of the specification.
set target_utilization 46.0
set utilization_tolerance 0.5
set target_aspect 1.5
set clock_period 12.475
set target_rate 10.02
set cycles_limit [expr {64.0 / $lanes}]
set latency_limit 24
set monitor_stages 2
set corners {slow fast}

# The interface budgets count from the mean clock arrival, so a port
# register off the mean moves its interface's budget by the same amount.
# We hold that offset, and the spread inside an interface, to the setup
# uncertainty that the budgets already carry. SKEW_LIMIT_NS overrides it.
set skew_limit [expr {[setting SKEW_LIMIT_NS 0.37] * 1e-9}]

# Clock trees, as derived in the specification (Clock trees), in ns.
set tree_insertion {slow 5.5 fast 2.2}
set tree_skew {slow 0.7 fast 0.3}

set interfaces {
    clu_*   {clk        {clu_valid clu_data[*] clu_ready}}
    pt_*    {clk        {pt_ready pt_valid pt_data[*]}}
    mon_*   {clk        {mon_in[*] mon_out[*]}}
    s_axi_* {s_axi_aclk {s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr[*] s_axi_r*}}
}

proc buffer_like {master} {
    return [regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]
}
proc inverter_like {master} {
    return [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]
}
proc scan_flop {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc run_targets {} {
    foreach path [list $::database $::floorplan_db $::env(SRAM_LIB)] {
        if {![file exists $path]} { error "$path does not exist" }
    }

    # UTILIZATION
    # Cells and macros over the core on the netlist at the floorplan stage,
    # as initialize_floorplan computes it.
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $::floorplan_db
    set block [[$floorplan getChip] getBlock]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set planned_core [$block getCoreArea]
    set planned_die [$block getDieArea]
    set planned [list [$planned_core xMin] [$planned_core yMin] [$planned_core xMax] [$planned_core yMax] \
        [$planned_die xMin] [$planned_die yMin] [$planned_die xMax] [$planned_die yMax]]
    set utilization [expr {100.0 * $area / ([$planned_core dx] * double([$planned_core dy]))}]
    row "utilization at the floorplan stage" [format "%.1f +- %.1f %%" $::target_utilization $::utilization_tolerance] \
        [format "%.2f %%" $utilization] [expr {abs($utilization - $::target_utilization) <= $::utilization_tolerance}]
    set rule_area [expr {$area / ($::target_utilization / 100.0) / $dbu / $dbu}]
    set rule_width [expr {sqrt($rule_area / $::target_aspect)}]
    set rule_height [expr {$rule_width * $::target_aspect}]
    note [format "netlist at the floorplan stage %.0f um2 of cells and macros, so the rule gives a core of %.0f x %.0f um" \
        [expr {$area / $dbu / $dbu}] $rule_width $rule_height]
    odb::dbDatabase_destroy $floorplan

    # FINAL DATABASE
    source $::env(FLOW_DIR)/load.tcl
    read_libraries
    read_db $::database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # OUTLINE
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set aspect [expr {$height / $width}]
    row "core height over width" [format "%.2f +- 1 %%" $::target_aspect] [format "%.3f" $aspect] \
        [expr {abs($aspect - $::target_aspect) <= 0.01 * $::target_aspect}]
    row "core against the rule" [format "%.0f x %.0f um +- 1 %%" $rule_width $rule_height] \
        [format "%.1f x %.1f um" $width $height] \
        [expr {abs($width - $rule_width) <= 0.01 * $rule_width && abs($height - $rule_height) <= 0.01 * $rule_height}]
    set final [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    row "outline kept from the floorplan" "core and die unchanged" \
        [expr {$final eq $planned ? "unchanged" : "moved"}] [expr {$final eq $planned}]
    row "die is a rectangle" "rectangle" [expr {[[$block getDieAreaPolygon] isRect] ? "rectangle" : "polygon"}] \
        [[$block getDieAreaPolygon] isRect]
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
        set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}]
    }
    note [format "utilization of the final database %.2f %% (cells without fill, decap and taps, and macros)" \
        [expr {100.0 * $placed / ([$core dx] * double([$core dy]))}]]

    # CLOCK TREE
    # The tree is taken as built when no clock port drives a register, a
    # clock gate or a macro directly.
    set direct 0
    foreach clock {clk s_axi_aclk} {
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match *dlclkp* [$master getName]]} {
                incr direct
            }
        }
    }
    set ::clock_tree_built [expr {$direct == 0}]
    set ::ideal [expr {!$::clock_tree_built}]
    if {$::ideal} {
        note "ideal clocks: $direct sinks hang on the clock ports, so there is no clock tree yet"
        note "with ideal clocks the arrivals hold only the clock port's driving cell and the clock gates"
    } else {
        note "propagated clocks through the clock tree"
    }

    # CONSTRAINTS AND PARASITICS
    read_sdc constraints/func.sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::env(FLOW_DIR)/rc.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} {
            set routed 1
            break
        }
    }
    set parasitics placement
    set spef_base [file rootname $::database]
    if {[file exists ${spef_base}_slow.spef] && [file exists ${spef_base}_fast.spef]} {
        read_spef -corner slow ${spef_base}_slow.spef
        read_spef -corner fast ${spef_base}_fast.spef
        set parasitics "extracted ([file tail $spef_base]_slow.spef, [file tail $spef_base]_fast.spef)"
    } elseif {$routed} {
        if {[catch {estimate_parasitics -global_routing} message]} {
            note "estimate_parasitics -global_routing refused ($message)"
            estimate_parasitics -placement
            set parasitics "estimate_parasitics -placement"
        } else {
            set parasitics "estimate_parasitics -global_routing"
        }
    } else {
        estimate_parasitics -placement
        set parasitics "estimate_parasitics -placement"
    }
    note "parasitics: $parasitics"

    # PORT REGISTERS
    # The arrivals are read from the timing graph, so it is brought up to
    # date first.
    sta::worst_slack_cmd max
    foreach {name spec} $::interfaces {
        lassign $spec clock patterns
        set clock_pins {}
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
                lappend clock_pins {*}[register_clock_pin $pin]
            }
        }
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
                lappend clock_pins {*}[register_clock_pin $pin]
            }
        }
        set clock_pins [lsort -unique $clock_pins]
        if {![llength $clock_pins]} { error "no port registers found for $name" }
        report_interface $name $clock $clock_pins
    }

    # CLOCK TREES
    foreach clock {clk s_axi_aclk} {
        report_tree $clock
    }

    # MONITOR STAGES
    check_monitor $block
}

# Insertion delay and spread over every register and SRAM clock pin.
proc report_tree {clock} {
    set arrivals {}
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found $clock]} { error "no $clock arrival at [get_full_name $pin]" }
        dict for {corner time} [dict get $found $clock] { dict lappend arrivals $corner $time }
    }
    foreach corner $::corners {
        if {![dict exists $arrivals $corner]} { error "no $clock arrival at corner $corner" }
        set values [dict get $arrivals $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        if {$::ideal} {
            row "$clock tree insertion delay, $corner" "ideal clocks" "[ns $high] ns" ideal
            continue
        }
        set insertion [dict get $::tree_insertion $corner]
        set skew [dict get $::tree_skew $corner]
        row "$clock tree insertion delay, $corner" "<= [format %.2f $insertion] ns" \
            "[ns $low] to [ns $high] ns ([llength $values] pins)" [expr {$high <= $insertion * 1e-9}]
        row "$clock tree skew, $corner" "<= [format %.2f $skew] ns" "[ns [expr {$high - $low}]] ns" \
            [expr {$high - $low <= $skew * 1e-9}]
    }
}

# The clock pin of the scan flop that owns pin, or nothing.
proc register_clock_pin {pin} {
    if {[$pin is_top_level_port]} { return {} }
    set inst [$pin instance]
    if {![string match sky130_fd_sc_hd__sdf* [[$inst cell] name]]} { return {} }
    return [list [$inst find_pin CLK]]
}

proc report_interface {name clock clock_pins} {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    set latencies {}
    foreach pin $clock_pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found $clock]} { error "no $clock arrival at [get_full_name $pin]" }
        dict for {corner time} [dict get $found $clock] { dict lappend latencies $corner $time }
    }
    foreach corner $::corners {
        if {![dict exists $latencies $corner] || [llength [dict get $latencies $corner]] != [llength $clock_pins]} {
            error "$name registers lack a $clock arrival at corner $corner"
        }
        set values [dict get $latencies $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set count [llength $values]
        if {$::ideal} {
            row "$name skew, $corner" "<= [ns $::skew_limit] ns" "[ns [expr {$high - $low}]] ns, ideal clocks ($count registers)" ideal
            row "$name insertion delay, $corner" "mean +- [ns $::skew_limit] ns" "[ns $low] to [ns $high] ns, ideal clocks" ideal
            continue
        }
        if {![dict exists $means $corner]} { error "no mean arrival of $clock at $corner" }
        set mean [dict get $means $corner]
        set offset [expr {max($high - $mean, $mean - $low)}]
        row "$name skew, $corner" "<= [ns $::skew_limit] ns" "[ns [expr {$high - $low}]] ns ($count registers)" \
            [expr {$high - $low <= $::skew_limit}]
        row "$name insertion delay, $corner" "mean [ns $mean] +- [ns $::skew_limit] ns" \
            "[ns $low] to [ns $high] ns" [expr {$offset <= $::skew_limit}]
    }
}

# MONITOR PASS-THROUGH
# Each mon_in bit is followed forward through buffers and inverter pairs to
# register D pins and ports. Scan inputs and scan_out are left out, because
# the chains join the stages in shift mode only.
proc monitor_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            # Antenna diodes hang on the net and pass nothing on.
            if {[string match sky130_fd_sc_hd__diode_* $master]} continue
            if {[scan_flop $inst]} {
                if {$pin eq "D"} { lappend found [list flop $inst $inverted] }
                if {$pin in {D SCD SCE}} continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT"} { set output [$other getNet] }
            }
            if {([buffer_like $master] || [inverter_like $master]) && $output ne "" && $output ne "NULL"} {
                lappend pending [list $output [expr {$inverted ^ [inverter_like $master]}]]
            } else {
                lappend found [list logic "[$inst getName]/$pin" $inverted]
            }
        }
    }
    return $found
}

proc check_monitor {block} {
    set good 0
    set bad {}
    set total 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^mon_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        incr total
        set net [$bterm getNet]
        set stages 0
        set end ""
        set inverted 0
        while {$net ne "NULL"} {
            set loads [monitor_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] loads: [lrange [lmap load $loads {lindex $load 1}] 0 2]"
                break
            }
            lassign [lindex $loads 0] kind object parity
            set inverted [expr {$inverted ^ $parity}]
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {$kind eq "logic"} {
                set end "logic at $object"
                break
            }
            incr stages
            if {$stages > 8} {
                set end "more than 8 registers"
                break
            }
            set net [[$object findITerm Q] getNet]
        }
        if {$end eq "mon_out\[$bit\]" && $stages == $::monitor_stages && !$inverted} {
            incr good
        } else {
            lappend bad "mon_in\[$bit\]: $stages registers to $end[expr {$inverted ? ", inverted" : ""}]"
        }
    }
    set measured "$good of $total bits"
    if {[llength $bad]} { append measured ", first: [lindex $bad 0]" }
    row "monitor register stages" "exactly $::monitor_stages for 97 bits" $measured \
        [expr {$total == 97 && $good == $total}]
}

# LATENCY AND THROUGHPUT
proc check_bench {} {
    if {![file exists $::bench_report]} { error "$::bench_report does not exist" }
    set file [open $::bench_report]
    set report [json::json2dict [read $file]]
    close $file
    if {![dict exists $report figures]} { error "$::bench_report has no figures" }
    set figures [dict get $report figures]
    foreach name {cycles_per_point latency_cycles} {
        set values {}
        foreach key [list bench_$name bench_max_$name] {
            if {[dict exists $figures $key]} { lappend values [dict get $figures $key] }
        }
        if {![llength $values]} { error "$::bench_report has no figure bench_$name" }
        set worst($name) [tcl::mathfunc::max {*}$values]
    }
    set status [expr {[dict exists $report checks bench status] ? [dict get $report checks bench status] : "missing"}]
    row "bench runs of the report" "pass" $status [expr {$status eq "pass"}]

    # Figures only count for the sources they were measured on.
    set stale {}
    if {[dict exists $report inputs]} {
        dict for {path digest} [dict get $report inputs] {
            if {![file exists $path] || [lindex [exec sha256sum $path] 0] ne $digest} { lappend stale $path }
        }
    }
    row "report made from these sources" "all inputs unchanged" \
        [expr {[llength $stale] ? "[llength $stale] changed, first [lindex $stale 0]" : "unchanged"}] \
        [expr {[dict exists $report inputs] && ![llength $stale]}]

    set rate [expr {1000.0 / ($::clock_period * $worst(cycles_per_point))}]
    row "cycles per point at LANES = $::lanes" [format "<= %.0f" $::cycles_limit] \
        [format "%.3f" $worst(cycles_per_point)] [expr {$worst(cycles_per_point) <= $::cycles_limit}]
    row "points per us at $::clock_period ns" [format ">= %.2f" $::target_rate] \
        [format "%.3f" $rate] [expr {$rate >= $::target_rate}]
    row "latency in cycles" "<= $::latency_limit" [format "%.0f" $worst(latency_cycles)] \
        [expr {$worst(latency_cycles) <= $::latency_limit}]
}

# RUN
note "database $database, floorplan $floorplan_db, bench report $bench_report"
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) flow }
if {![info exists ::env(PDK_ROOT)]} { set ::env(PDK_ROOT) /opt/pdk }
set libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {![info exists ::env(SLOW_LIB)]} { set ::env(SLOW_LIB) $libraries/sky130_fd_sc_hd__ss_100C_1v60.lib }
if {![info exists ::env(FAST_LIB)]} { set ::env(FAST_LIB) $libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib }
if {![info exists ::env(SRAM_LIB)]} {
    set ::env(SRAM_LIB) [file join [file dirname $database] views sky130_sram_2kbyte_1rw1r_32x512_8.lib]
}

set errors {}
foreach step {check_bench run_targets} {
    if {[catch {$step} message]} { lappend errors $message }
}
if {[setting FROZEN_DB ""] ne ""} {
    if {[catch {source scripts/targets_eco.tcl} message]} { lappend errors $message }
}
print_table
foreach message $errors {
    puts "ERROR $message"
}
if {[llength $errors]} {
    puts "FAIL  targets: [llength $errors] of 2 parts did not run, first: [lindex $errors 0]"
    exit 1
}
if {$failures} {
    puts "FAIL  targets: $failures of [llength $rows] targets missed"
    exit 1
}
set passed [llength [lsearch -all -index 3 $rows PASS]]
puts "PASS  targets: $passed targets met[expr {$ideal ? ", skew not measured (ideal clocks)" : ""}]"
exit 0
