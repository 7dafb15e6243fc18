source flow/open_corners.tcl

# capacity kept back on the crowded lower layers; signals stay below TopMetal2
foreach entry $::env(LAYER_ADJUSTMENTS) {
    lassign [split $entry =] layer share
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# repair on the routes' parasitics, with room kept for what extraction adds;
# weak cells on long wires were the paths that routing made late, and the
# slew limit for the whole design keeps their edges sharp
global_route -start_incremental
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design

# every input port but the clocks drives one buffer alone, as at the first
# repair; the repairs since may have hung registers on a port's net beside
# its buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $::env(CTS_CLOCK) $::env(CTS_BUS_CLOCK)]} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1} {
        set cell [get_lib_cells -quiet [[[[lindex $loads 0] getInst] getMaster] getName]]
        if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} continue
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_buffer_net
    puts "global_route: [$bterm getName] drives [llength $loads] pins beside its buffer; buffered again"
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# antennas: diodes where the rule fails, then the routes again around them
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/global_route_limits.txt

source flow/save_stage.tcl
