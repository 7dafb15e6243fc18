read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_db $::env(STAGE_IN)
read_sdc constraints/$::env(MODE).sdc
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# the unit of a pin: its path up to the first instance named u_*
proc unit_of {name} {
    set path [split [string map {\\ ""} $name] ./]
    for {set depth 0} {$depth < [llength $path] - 1} {incr depth} {
        if {[string match u_* [lindex $path $depth]]} {
            return [regsub -all {\[[0-9]+\]} [join [lrange $path 0 $depth] .] {[*]}]
        }
    }
    return "(top)"
}

set report [open $::env(REPORTS)/timing_$::env(MODE).txt w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set line [format "timing: %s placed slow_1p08V_125C, setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns (ideal clocks)" \
    $::env(MODE) [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $whs]]
puts $line
puts $report $line

# failing ends by the units they run between
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set ends [dict create]
foreach path $paths {
    set from [unit_of [get_full_name [[[$path path] start_path] pin]]]
    set to [unit_of [get_full_name [[$path path] pin]]]
    set key "$from -> $to"
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $ends $key]} {
        dict set ends $key [list 0 $slack]
    }
    lassign [dict get $ends $key] count worst
    dict set ends $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
puts $report "\nfailing ends by units (of the [llength $paths] worst)"
foreach {key value} [lsort -stride 2 -real -index {1 1} $ends] {
    puts $report [format "  %-60s %5d ends, worst %.3f ns" $key {*}$value]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(REPORTS)/timing_$::env(MODE).txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORTS)/timing_$::env(MODE).txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/timing_$::env(MODE).txt
