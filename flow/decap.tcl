source flow/open_stage.tcl

# decap goes in before detailed routing, which then keeps Metal1 clear of it
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET) -cells $::env(DECAP_CELLS) -net VDD
global_connect
check_placement -verbose

source flow/save_stage.tcl
