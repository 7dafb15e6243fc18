set corner $::env(CORNER)
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(MACRO_[string toupper $corner]_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/clock_arrivals.tcl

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
    set spef [file rootname $::env(STAGE_IN)]_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

set stage [file rootname [file tail $::env(STAGE_IN)]]
set report [open $::env(REPORTS)/clocks_${stage}_$corner.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

# insertion and skew at the register clock pins of each clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [register_clock_pins [all_registers -clock $name -clock_pins]]
    set arrivals [lsort -real [lmap pin $pins {late_arrival $pin}]]
    set count [llength $arrivals]
    line [format "clock %s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%s wires)" \
        $name $stage $corner $count [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $pins] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $wires]
}

# each macro against its read and write registers
set leads {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    set clock [mean_arrival [macro_clock_pins $macro]]
    set read [mean_arrival [macro_read_registers $macro]]
    set write [mean_arrival [macro_write_registers $macro]]
    set lead [expr {($read + $write) / 2 - $clock}]
    lappend leads $lead
    line [format "macro %-32s clock %.3f ns, read registers %.3f ns, write registers %.3f ns, lead %.3f ns" \
        [get_full_name $macro] $clock $read $write $lead]
}
line [format "clock macros %s %s: lead over their registers %.3f to %.3f ns" $stage $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

close $report
report_clock_skew -digits 3 >> $::env(REPORTS)/clocks_${stage}_$corner.txt
