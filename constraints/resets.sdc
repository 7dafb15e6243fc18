# rst_n and presetn are asynchronous inputs and are released only through pcc_reset_sync,
# so their paths need a bound on delay but no relation to either clock
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
