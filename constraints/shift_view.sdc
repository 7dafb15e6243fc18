set clk_period 40
set pclk_period 40
set scan_en_timed 1
source constraints/clocks.sdc

# scan shift: reset synchronizers bypassed; scan_en is timed so that its tree is repaired
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/apb.sdc
source constraints/test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
