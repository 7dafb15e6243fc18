set corner $::env(CORNER)
set views $::env(RESULTS)/views
file mkdir $views
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(MACRO_[string toupper $corner]_LIB)
read_db $::env(STAGE_IN)

# the parent drives the ports itself, so the views are timed without the
# driving cells of the functional constraints
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(TOP).spef
read_spef $views/$::env(TOP).spef
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

# one extraction serves every corner; netlist, constraints and abstract once
# with the slow corner
if {$corner eq "slow"} {
    write_verilog $views/$::env(TOP).v
    write_verilog -include_pwr_gnd $views/$::env(TOP)_power.v
    write_sdc -map_hpins $views/$::env(TOP).sdc
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
