# libraries, slow corner; the first sets the units, so the macro comes last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) $::env(MACRO_LEF)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# registers pair one to one with the source for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# cells keep their top-level instance in their names for the count by unit
set_keep_hierarchy -all -across

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design

# instantiated clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# aim under the period: placed timing with 5% derates reads up to 0.9 ns worse than the estimate
set_layout_estimate -figures {aim 0.85}

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
