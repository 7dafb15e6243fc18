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

# every module is built on its own, and nothing is optimised over its ports,
# so that an edit of one unit leaves the others' cells as they were
set_keep_hierarchy -all -ports

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design

# instantiated clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# aim under the period: placed timing with 5% derates reads up to 0.9 ns worse than the
# estimate of a flat build, and up to 1.7 ns worse where a module is built on its own
set_layout_estimate -figures {aim 0.75}

# border times of an earlier run, for a reference that keeps the other units' gates
set options [list -stages $::env(SYNTH_STAGES)]
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    if {![file isfile $::env(SYNTH_BORDERS)] || [file size $::env(SYNTH_BORDERS)] == 0} {
        error "synth: border file $::env(SYNTH_BORDERS) is missing or empty"
    }
    lappend options -borders $::env(SYNTH_BORDERS)
}
synthesize {*}$options

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.txt

# worst register endpoint of each clock
set report $::env(SYNTH_REPORTS)/synth_clocks.txt
close [open $report w]
foreach clock [all_clocks] {
    set file [open $report a]
    puts $file "clock [get_property $clock name]"
    close $file
    report_checks -to [all_registers -clock $clock] -format end -path_count 1 >> $report
}

# border times for a later run; a report without the times of a module is an error
set borders $::env(SYNTH_REPORTS)/borders.txt
report_borders > $borders
set file [open $borders]
set text [read $file]
close $file
if {![regexp -line {^module } $text]} {
    error "synth: no border times written to $borders"
}

write_netlist -flat -paths $::env(SYNTH_NETLIST)
