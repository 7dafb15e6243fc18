set clk_period 8
set pclk_period 20
set scan_en_timed 1
source constraints/clocks.sdc

# the layout times the functional clocks with scan_en, test_mode and the macro ports free,
# so that the scan enable gets its tree and both macro ports are repaired
source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/apb.sdc
source constraints/test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
