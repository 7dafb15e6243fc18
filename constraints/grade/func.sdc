set clk_period 8
set pclk_period 20
set scan_en_timed 0
source constraints/boundary.sdc
source constraints/clocks.sdc

# functional mode: no scan, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# macros on their functional port
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/apb.sdc
source constraints/test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
