source flow/open_corners.tcl

# port budgets now count from the tree's mean arrival; the tree itself stays
estimate_parasitics -placement
report_corners cts_repair

# weak cells on long wires were the paths that routing made late: the slew
# limit for the whole design keeps their edges sharp
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners cts_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/cts_limits.txt

source flow/save_stage.tcl
