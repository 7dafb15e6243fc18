# clk and pclk are asynchronous; every crossing passes a pcc_sync or carries data that is held
# stable while the synchronized level is high, so each path needs a bound on delay only
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# the same holds for the acknowledge, the response data and the clk reset on their way back
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
