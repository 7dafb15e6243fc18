set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# chains 0 to 8 shift on clk, chain 9 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max 4.0 [get_ports {scan_in[9]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus -max 4.0 [get_ports {scan_out[9]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[9]}]

# scan enable, on every flop and clock gate of both clocks
if {$scan_en_timed} {
    set_input_delay {*}$core -max 4.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    set_input_delay {*}$bus -max 4.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$bus -min 0.0 -add_delay [get_ports scan_en]
}
