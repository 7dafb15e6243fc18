# slow and fast corners, with the clock tree built
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)

proc worst_slack {corner kind} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
}
