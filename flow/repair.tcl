# the macro view is read after the repair, which finds no buffers while the
# macros are linked to it; a slew limit for the whole design stands in for the
# macros' input limit meanwhile
read_liberty $::env(SLOW_LIB)
read_db $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every port, then slew, load and fanout; this builds the trees
# of scan_en and the resets
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design

# what is left, against the libraries' own limits
read_liberty $::env(MACRO_SLOW_LIB)
set_max_transition 10.0 [current_design]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/repair_limits.txt

source flow/save_stage.tcl
