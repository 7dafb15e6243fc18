source flow/open_stage.tcl

# plain fill cells only: decap placed after routing breaks Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source flow/save_stage.tcl
