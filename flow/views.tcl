set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set views $::env(RESULTS)/views
set spef $views/$top.spef
file mkdir $views

# one corner in each session
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(MACRO_[string toupper $corner]_LIB)
read_db $::env(STAGE_IN)

# the chip drives and loads the ports, so the views read each mode without
# constraints/boundary.sdc
set ::clock_tree_built 1
read_sdc constraints/${mode}_view.sdc

# the kit has one set of extraction rules, so the first session extracts and
# every later one reads its SPEF
if {$corner eq "slow" && $mode eq "func"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# mean clock arrival at the registers, from which the port budgets count
set arrivals [open $::env(REPORTS)/views_clocks_${mode}_$corner.txt w]
foreach clock {clk pclk} {
    puts $arrivals [format "clock %s %s %s: mean arrival %.3f ns" $clock $mode $corner [mean_clock_arrival $clock]]
}
close $arrivals

# the mode's constraints as timed, once, at the slow corner
if {$corner eq "slow"} {
    write_sdc -map_hpins $views/${top}_$mode.sdc
}

# timing model, named by mode and the cells' corner
if {$mode ne "bist"} {
    regsub {^sg13g2_stdcell_} [file rootname [file tail $::env([string toupper $corner]_LIB)]] {} name
    write_timing_model -library_name ${top}_${mode}_$name $views/${top}_${mode}_$name.lib
}

# netlists and abstract
if {$corner eq "slow" && $mode eq "func"} {
    write_verilog $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_power.v
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
