set core [at_mean_arrival clk]

# composite, north
set comp_in [get_ports {comp_tdata[*] comp_tuser[*] comp_tvalid comp_tlast}]
set_input_delay {*}$core -max 4.0 $comp_in
set_input_delay {*}$core -min 0.0 $comp_in
set_output_delay {*}$core -max 4.0 [get_ports comp_tready]
set_output_delay {*}$core -min 0.0 [get_ports comp_tready]

# local transmit, north
set loc_in [get_ports {loc_tdata[*] loc_tuser[*] loc_tvalid loc_tlast}]
set_input_delay {*}$core -max 5.0 $loc_in
set_input_delay {*}$core -min 0.0 $loc_in
set_output_delay {*}$core -max 5.0 [get_ports loc_tready]
set_output_delay {*}$core -min 0.0 [get_ports loc_tready]

# soft symbols, south
set soft_in [get_ports {soft_tdata[*] soft_tuser soft_tvalid soft_tlast}]
set_input_delay {*}$core -max 4.5 $soft_in
set_input_delay {*}$core -min 0.0 $soft_in
set_output_delay {*}$core -max 4.5 [get_ports soft_tready]
set_output_delay {*}$core -min 0.0 [get_ports soft_tready]

# residual, south
set res_out [get_ports {res_tdata[*] res_tuser[*] res_tvalid res_tlast}]
set_output_delay {*}$core -max 4.0 $res_out
set_output_delay {*}$core -min 0.0 $res_out
set_input_delay {*}$core -max 4.0 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
