# setup and hold of a routed database at one corner in func mode, for the whole
# block and for the registers that the counter change reaches
set corner $::env(CORNER)
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(MACRO_[string toupper $corner]_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC_FILE)
source constraints/boundary.sdc
source constraints/func_view.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(STAGE_IN)]_eco_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

set stage [file rootname [file tail $::env(STAGE_IN)]]
set report [open $::env(REPORTS)/eco_timing_${stage}_$corner.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

proc worst {kind pins} {
    set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco timing: no $kind path to the pins"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# the counters, and the response bits that carry ID
set changed [get_pins u_regs.count_*/D]
foreach pin [get_pins u_apb.response_data*/D] {
    if {[regexp {response_data\\?\[[01]\\?\]} [get_full_name $pin]]} {
        lappend changed $pin
    }
}

line [format "eco timing %s %s: block setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
line [format "eco timing %s %s: changed registers (%d pins) setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner \
    [llength $changed] [worst max $changed] [worst min $changed]]
close $report

report_checks -path_delay max -to $changed -digits 3 >> $::env(REPORTS)/eco_timing_${stage}_$corner.txt
report_checks -path_delay min -to $changed -digits 3 >> $::env(REPORTS)/eco_timing_${stage}_$corner.txt
