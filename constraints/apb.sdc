set bus [at_mean_arrival pclk]

set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 9.0 $apb_in
set_input_delay {*}$bus -min 0.0 $apb_in
set_output_delay {*}$bus -max 9.0 $apb_out
set_output_delay {*}$bus -min 0.0 $apb_out
