define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set mode $::env(MODE)
set block [ord::get_db_block]
set unit [$block getDefUnits]

# the global route's own estimate where its guides are in the database
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global route estimate"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# a path spanning more than this counts as a broadcast when it starts in the
# frame control or the sequencer
set broadcast_span 1000.0

set control_units {u_frame u_sequencer}
set other_units {u_frame u_sequencer u_regs u_rotator u_interp u_residual u_comp_in u_loc_in u_soft_in
    u_core_reset u_apb_reset u_stream_gate u_frame_gate u_sequencer_gate u_datapath_gate u_solver_gate
    u_residual_gate u_regs_gate u_bist_gate g_lane_gate g_sram lane_recent spare}
set stream_ports {comp_* loc_* soft_* res_*}

# classes in order; the first whose test holds takes the endpoint
set classes {
    reset      "reset recovery and removal"
    gating     "clock-gating checks"
    ports      "comp_, loc_, soft_ and res_ ports"
    bus        "APB, bus clock and clock crossings"
    scan       "scan ports and scan data"
    sram_read  "SRAM read"
    broadcast  "broadcasts along the strip"
    macro_in   "macro inputs"
    bist       "BIST broadcast and compare"
    lane_loop  "lane accumulate loop"
    arithmetic "other lane, hub and solver arithmetic"
    control    "other datapath and control"
}
# a class named with a minus in GRADE_CLASSES is left out
set dropped {}
if {[info exists ::env(GRADE_CLASSES)]} {
    foreach entry $::env(GRADE_CLASSES) {
        if {![string match -* $entry] || ![dict exists $classes [string range $entry 1 end]]} {
            error "grade: no class [string range $entry 1 end] to leave out"
        }
        lappend dropped [string range $entry 1 end]
    }
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

proc top_name {name} {
    regsub {[.\[].*$} $name {} top
    return [regsub {^(spare)_.*$} $top {\1}]
}

proc port_name {pin} {
    return [expr {[$pin is_top_level_port] ? [get_full_name $pin] : ""}]
}

proc is_macro {pin} {
    return [expr {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]}]
}

proc is_gate {pin} {
    return [expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq $::env(CLOCK_GATE_CELL)}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set inst [$::block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
            error "grade: [get_full_name $pin] has no instance in the layout"
        }
        set box [$inst getBBox]
    }
    return [list [expr {double([$box xCenter]) / $::unit}] [expr {double([$box yCenter]) / $::unit}]]
}

proc span {end} {
    lassign [location [$end startpoint]] x1 y1
    lassign [location [$end endpoint]] x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

proc test {class end} {
    set start [$end startpoint]
    set stop [$end endpoint]
    set from [instance_name $start]
    set to [instance_name $stop]
    set from_top [top_name $from]
    set to_top [top_name $to]
    switch $class {
        reset {
            return [expr {[$end check_role] in {recovery removal}}]
        }
        gating {
            return [expr {[is_gate $stop] || [$end is_gated_clock]}]
        }
        ports {
            return [expr {[matches_any [port_name $start] $::stream_ports] || [matches_any [port_name $stop] $::stream_ports]}]
        }
        bus {
            set clocks [list [clock_name [$end startpoint_clock]] [clock_name [$end endpoint_clock]]]
            return [expr {"pclk" in $clocks || [$end is_path_delay] || $from_top eq "u_apb" || $to_top eq "u_apb"
                || [matches_any [port_name $start] {apb_* presetn}] || [matches_any [port_name $stop] {apb_* presetn}]}]
        }
        scan {
            return [expr {[matches_any [port_name $start] {scan_* test_mode}] || [matches_any [port_name $stop] {scan_* test_mode}]
                || (![$stop is_top_level_port] && [get_property $stop lib_pin_name] in {SCD SCE})}]
        }
        sram_read {
            return [is_macro $start]
        }
        broadcast {
            return [expr {$from_top in $::control_units && [span $end] > $::broadcast_span}]
        }
        macro_in {
            return [is_macro $stop]
        }
        bist {
            return [expr {$from_top eq "u_bist" || $to_top eq "u_bist"
                || [string match *.u_collar.* $from] || [string match *.u_collar.* $to]}]
        }
        lane_loop {
            return [expr {[regexp {^g_lane\[(\d+)\]\.u_lane\.(prod|acc)_} $from - lane]
                && [regexp {^g_lane\[(\d+)\]\.u_lane\.acc_(re|im)\[} $to - lane_to] && $lane eq $lane_to}]
        }
        arithmetic {
            return [expr {$from_top in {g_lane u_hub u_solver} || $to_top in {g_lane u_hub u_solver}}]
        }
        control {
            return [expr {$from_top in $::other_units && $to_top in $::other_units
                || ($from eq "" && $to_top in $::other_units) || ($to eq "" && $from_top in $::other_units)}]
        }
    }
    error "grade: no test for class $class"
}

proc classify {end} {
    foreach {class title} $::classes {
        if {$class in $::dropped} continue
        if {[test $class $end]} {
            return $class
        }
    }
    return ""
}

# the clock at a register's or macro's clock pins in ns, the latest of the
# slow corner or the earliest of the fast, as the check takes them
proc clock_arrival {pin side} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set latest ""
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        set value [get_property $clock_pin arrival_${side}_rise]
        if {$value ne "" && ($latest eq "" || ($side eq "max" ? $value > $latest : $value < $latest))} {
            set latest $value
        }
    }
    return $latest
}

# the launch, then the data path after it: cells, of them buffers and
# inverters, and the shares of wire and of buffers in its delay
proc anatomy {end} {
    set points [$end points]
    set cells 0
    set buffers 0
    set wire 0.0
    set buffer_delay 0.0
    set logic 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        if {$previous ne ""} {
            set delay [expr {[$point arrival] - [$previous arrival]}]
            set before [$previous pin]
            if {![$pin is_top_level_port] && ![$before is_top_level_port] && [$pin instance] eq [$before instance]} {
                incr cells
                set cell [lindex [get_lib_cells -quiet [get_property [$pin instance] ref_name]] 0]
                if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    incr buffers
                    set buffer_delay [expr {$buffer_delay + $delay}]
                } else {
                    set logic [expr {$logic + $delay}]
                }
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous $point
    }
    set total [expr {$wire + $buffer_delay + $logic}]
    set share [expr {$total > 0 ? 100.0 / $total : 0.0}]
    set launch_clock [clock_arrival [$end startpoint] [$end min_max]]
    if {$launch_clock eq "" || [$end is_path_delay]} {
        set launch "launch at [format %.3f [sta::time_sta_ui [[lindex $points 0] arrival]]] ns"
    } else {
        set launch [format "clock %.3f ns, launch %.3f ns" $launch_clock \
            [expr {[sta::time_sta_ui [[lindex $points 0] arrival]] - $launch_clock}]]
    }
    return [format "%s; %d cells (%d buffers and inverters), %.3f ns after launch: wire %.0f%%, buffers %.0f%%, logic %.0f%%; capture clock %.3f ns; span %.0f um" \
        $launch $cells $buffers [sta::time_sta_ui $total] [expr {$wire * $share}] [expr {$buffer_delay * $share}] \
        [expr {$logic * $share}] [sta::time_sta_ui [$end target_clk_delay]] [span $end]]
}

set report [open $::env(GRADE_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "grade timing $mode: $::env(STAGE_IN), $wires, clocks propagated"
set unclassified 0
set missing 0
foreach {kind corner check} {max slow setup min fast hold} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
    set stats [dict create]
    set failing_ends 0
    foreach {class title} $classes {
        dict set stats $class [list 0 0.0 0 "" ""]
    }
    foreach end $ends {
        set class [classify $end]
        if {$class eq ""} {
            incr unclassified
            if {$unclassified <= 40} {
                line "grade timing $mode: FAIL $check $corner end [get_full_name [$end endpoint]] from [get_full_name [$end startpoint]] without a class"
            }
            continue
        }
        lassign [dict get $stats $class] count tns failing worst worst_end
        set slack [sta::time_sta_ui [$end slack]]
        incr count
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
            incr failing_ends
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end $end
        }
        dict set stats $class [list $count $tns $failing $worst $worst_end]
    }
    line [format "grade %s %s %s: WNS %.3f ns, TNS %.3f ns, %d of %d ends failing" $mode $check $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd $kind]] [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]] \
        $failing_ends [llength $ends]]
    foreach {class title} $classes {
        lassign [dict get $stats $class] count tns failing worst worst_end
        if {!$count} {
            line [format "grade %s %s %s %-10s no ends (%s)" $mode $check $corner $class $title]
            continue
        }
        line [format "grade %s %s %s %-10s WNS %7.3f TNS %9.3f failing %5d of %5d (%s)" \
            $mode $check $corner $class $worst $tns $failing $count $title]
        puts $report [format "    worst: %s -> %s" [get_full_name [$worst_end startpoint]] [get_full_name [$worst_end endpoint]]]
        puts $report "    [anatomy $worst_end]"
    }

    # every stream port by itself, and the paths behind the two readies
    puts $report "\n$check $corner, each stream port's worst path"
    set ports [dict create]
    foreach end $ends {
        foreach pin [list [$end startpoint] [$end endpoint]] {
            set name [port_name $pin]
            if {![matches_any $name $stream_ports]} continue
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $ports $name] || $slack < [lindex [dict get $ports $name] 0]} {
                dict set ports $name [list $slack $end]
            }
        }
    }
    foreach group {comp loc soft res} {
        set worst ""
        foreach {name entry} $ports {
            if {![string match ${group}_* $name]} continue
            lassign $entry slack end
            puts $report [format "    %-18s %7.3f  %s -> %s" $name $slack [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $name $end]
            }
        }
        if {$worst eq ""} {
            line "grade timing $mode: FAIL $check $corner no path at any ${group}_ port"
            incr missing
            continue
        }
        lassign $worst slack name end
        line [format "grade %s %s %s port %-5s WNS %7.3f at %s, from %s" $mode $check $corner $group $slack $name \
            [get_full_name [$end startpoint]]]
    }

    # every macro input pin by its kind, whatever its class: the room that a
    # larger macro clock lead would take
    set kinds [dict create]
    foreach end $ends {
        set stop [$end endpoint]
        if {![is_macro $stop]} continue
        regsub {\[[0-9]+\]$} [get_property $stop lib_pin_name] {} pin_kind
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $kinds $pin_kind] || $slack < [lindex [dict get $kinds $pin_kind] 0]} {
            dict set kinds $pin_kind [list $slack [get_full_name [$end startpoint]] [get_full_name $stop]]
        }
    }
    foreach pin_kind [lsort [dict keys $kinds]] {
        lassign [dict get $kinds $pin_kind] slack from to
        line [format "grade %s %s %s macro pin %-12s %7.3f from %s to %s" $mode $check $corner $pin_kind $slack $from $to]
    }

    # the bank select, release 1.1's worst path
    set paths [find_timing_paths -path_delay $kind -corner $corner -from [get_cells u_frame.work_bank*] -group_path_count 1 -slack_max 1e9]
    foreach end $paths {
        line [format "grade %s %s %s work_bank %7.3f to %s: %s" $mode $check $corner [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end endpoint]] [anatomy $end]]
    }
    if {![llength $paths]} {
        line "grade timing $mode: FAIL $check $corner no path from u_frame.work_bank"
        incr missing
    }

    foreach port {comp_tready loc_tready} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -to [get_ports $port] -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 1e9]
        set seen {}
        foreach end $paths {
            set start [get_full_name [$end startpoint]]
            if {$start in $seen || [llength $seen] >= 4} continue
            lappend seen $start
            line [format "grade %s %s %s %s %7.3f from %s: %s" $mode $check $corner $port \
                [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] [anatomy $end]]
        }
    }
    puts $report ""
}

if {$unclassified || $missing} {
    if {$unclassified} {
        line "grade timing $mode: FAIL $unclassified ends without a class"
    }
    if {$missing} {
        line "grade timing $mode: FAIL $missing reports without a path"
    }
    close $report
    exit 1
}

# what repair added, and power by group with one activity on every net of
# any layout, for comparison between layouts only
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr buffers
    }
}
line [format "grade cells %s: %d core cells, %d of them buffers and inverters, %.0f um2" $mode $cells $buffers $area]
set_power_activity -global -activity 0.1 -duty 0.5
set groups [sta::design_power [sta::find_scene slow]]
foreach name {total registers combinational clock macros} index {0 1 2 3 4} {
    lassign [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage sum
    line [format "grade power %s %-13s %8.3f mW, leakage %.3f mW (slow, every net 0.1 a cycle)" \
        $mode $name [expr {$sum * 1e3}] [expr {$leakage * 1e3}]]
}

foreach {kind corner} {max slow min fast} {
    report_checks -path_delay $kind -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(GRADE_REPORT)
}
line "grade timing $mode: done"
close $report
