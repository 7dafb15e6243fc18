source flow/open_corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# sign-off's antenna check read 232 on a macro input where the router's read
# 197, so the routed nets get diodes within the same margin as at global
# route, and the router then connects them
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_connect
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/antennas.txt

source flow/save_stage.tcl
