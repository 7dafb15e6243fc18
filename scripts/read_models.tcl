set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc fail {text} {
    incr ::failures
    puts "check models: FAIL $text"
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# the model alone
read_liberty $::env(MODEL)
set library [get_name [lindex [get_libs *] end]]
set pins {}
foreach pin [get_lib_pins $library/$top/*] {
    if {![$pin is_bus]} {
        lappend pins $pin
    }
}
puts "models: $library loaded, cell $top, [llength $pins] pins"

# a wrapper that instantiates the model, port for port
set directions [dict create]
set bits [dict create]
foreach pin $pins {
    set name [get_name $pin]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [get_property $pin direction]
    if {$index ne ""} {
        dict lappend bits $name $index
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
file mkdir $::env(RESULTS)/readback
set wrapper $::env(RESULTS)/readback/wrapper_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module views_wrapper ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  $top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper

# periods, uncertainty and port budgets from the hand-off SDC of the mode
set sdc [read [set file [open $::env(RESULTS)/views/${top}_$mode.sdc]]]
close $file
set budgets [dict create]
foreach line [split $sdc \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
        dict set periods $clock $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)} $line -> check value clock]} {
        dict set uncertainty $clock $check $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(\S+)\}\]$} $line -> \
            direction value clock limit port]} {
        dict set budgets $port clock $clock
        dict set budgets $port $limit $value
    }
}

# mean clock arrival at the registers, as written with the model
set arrival [dict create]
set file [open $::env(REPORTS)/views_clocks_${mode}_$corner.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^clock (\S+) .*mean arrival (\S+) ns} $line -> clock value]} {
        dict set arrival $clock $value
    }
}
close $file

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $clock]
    set_propagated_clock [get_clocks $clock]
}

# the chip's registers see the clock at the mean arrival of the block's own,
# so a budget counts from that time after the clock pin
set ports [dict get {
    func {comp_tdata[0] comp_tready loc_tdata[0] loc_tready soft_tdata[0] soft_tready
        res_tdata[0] res_tready apb_paddr[2] apb_prdata[0]}
    shift {scan_in[0] scan_out[0] scan_in[9] scan_out[9]}
} $mode]
foreach port $ports {
    if {![dict exists $budgets $port]} {
        fail "$port has no budget in ${top}_$mode.sdc"
        continue
    }
    set clock [dict get $budgets $port clock]
    set late [dict get $arrival $clock]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay -clock $clock -max [expr {[dict get $budgets $port max] + $late}] [get_ports $port]
        set_input_delay -clock $clock -min [expr {[dict get $budgets $port min] + $late}] [get_ports $port]
    } else {
        set_output_delay -clock $clock -max [expr {[dict get $budgets $port max] - $late}] [get_ports $port]
        set_output_delay -clock $clock -min [expr {[dict get $budgets $port min] - $late}] [get_ports $port]
    }
}

foreach port $ports {
    if {![dict exists $budgets $port]} {
        continue
    }
    set clock [dict get $budgets $port clock]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set text [format "models: %s %s %-14s %s budget %.3f of %.3f ns, mean arrival %.3f ns:" $mode $corner $port $clock \
        [dict get $budgets $port max] [dict get $periods $clock] [dict get $arrival $clock]]
    foreach check {max min} {
        if {$input} {
            set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $check]
        } else {
            set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $check]
        }
        if {![llength $paths]} {
            fail "$port has no $check arc on $clock"
            continue
        }
        set path [lindex $paths 0]
        set slack [ns [$path slack]]
        if {$input} {
            append text [format " %s %s ns (slack %s)" [expr {$check eq "max" ? "setup" : "hold"}] [ns [$path margin]] $slack]
        } else {
            append text [format " clock to output %s %s ns (slack %s)" $check [ns [$path data_arrival_time]] $slack]
        }
        if {$slack < 0} {
            fail "$port $check slack $slack ns"
        }
    }
    puts $text
}

puts "check models: $library $failures failures"
if {$failures} {
    exit 1
}
