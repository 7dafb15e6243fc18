set corner $::env(CORNER)
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(MACRO_[string toupper $corner]_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1

# the clock pins as the timing models see them, with no driver and no slew
set constraints constraints/func_view.sdc
read_sdc $constraints
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/clock_arrivals.tcl
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

# extracted wires once routed, else the placement's estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

set stage [file rootname [file tail $::env(STAGE_IN)]]
set report [open $::env(CLOCK_REPORT) w]
set failures 0
proc line {text} {
    puts $text
    puts $::report $text
}
proc fail {text} {
    line "check clock: FAIL $text"
    incr ::failures
}

# flip-flops only: no macro and no clock gate
proc flop_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} continue
        lappend found $pin
    }
    return $found
}

# insertion at the flip-flops of each clock, midway between early and late
set means [dict create]
foreach name $::env(CLOCK_NAMES) {
    set arrivals {}
    foreach pin [flop_clock_pins $name] {
        set value [mid_arrival $pin]
        if {$value eq ""} {
            fail "$name: no arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals $value
    }
    if {![llength $arrivals]} {
        fail "$name: no flip-flop with an arrival"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $name $mean
    line [format "clock %s %s %s: %d flip-flops, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%s, %s wires)" \
        $name $stage $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $constraints $wires]
}

# the tree's power: the clock network's cells and wires, with every clock at
# its period, every gate open and data inputs toggling 0.1 times a cycle
set_power_activity -input -activity 0.1
with_output_to_variable text {report_power}
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text - internal switching leakage total]} {
    line [format "clock power %s %s: %.3f mW (internal %.3f, switching %.3f, leakage %.5f mW), clocks at their periods, gates open, inputs 0.1 a cycle" \
        $stage $corner [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
} else {
    fail "no Clock line in report_power"
}

# each macro's lead over its earliest address or write register
set leads {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    set clock [mean_arrival [macro_clock_pins $macro]]
    set read [mean_arrival [macro_read_registers $macro]]
    set writes [macro_write_registers $macro]
    set write [mean_arrival $writes]
    set earliest [earliest_arrival $writes]
    if {$clock eq "" || $earliest eq ""} {
        fail "[get_full_name $macro]: no clock or write register arrival"
        continue
    }
    set lead [expr {$earliest - $clock}]
    lappend leads $lead
    line [format "macro %-32s clock %.3f ns, read registers %.3f ns, write registers %.3f ns (earliest %.3f ns), lead %.3f ns" \
        [get_full_name $macro] $clock [expr {$read eq "" ? 0.0 : $read}] $write $earliest $lead]
}
if {[llength $leads]} {
    line [format "clock macros %s %s: lead over the earliest write register %.3f to %.3f ns" $stage $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# the means against the reference's, read from its own report of this script
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
    set reference ""
    if {[file readable $::env(CLOCK_REFERENCE)]} {
        set channel [open $::env(CLOCK_REFERENCE)]
        set reference [read $channel]
        close $channel
    }
    foreach name $::env(CLOCK_NAMES) {
        if {![regexp -line "^clock $name \\S+ $corner: .* mean (\[0-9.\]+) ns" $reference - wanted]} {
            fail "$name: no mean at $corner in $::env(CLOCK_REFERENCE)"
            continue
        }
        if {![dict exists $means $name]} continue
        set difference [expr {[dict get $means $name] - $wanted}]
        set text [format "mean %s %s: %.3f ns against %.3f ns of %s, %+.3f ns, bound %.3f ns" $name $corner \
            [dict get $means $name] $wanted $::env(CLOCK_REFERENCE_NAME) $difference $::env(CLOCK_MEAN_BOUND)]
        if {abs($difference) > $::env(CLOCK_MEAN_BOUND)} {
            fail $text
        } else {
            line "check clock: pass $text"
        }
    }
}

close $report
report_clock_skew -digits 3 >> $::env(CLOCK_REPORT)
if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
