# clock arrivals at register and macro pins, for the tree and its reports

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    return [expr {$value eq "" ? "" : double($value)}]
}

# midway between early and late, as the port budgets count
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {$early eq "" || $late eq "" ? "" : (double($early) + double($late)) / 2}]
}

proc mean_mid_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [mid_arrival $pin]
        if {$value eq ""} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [late_arrival $pin]
        if {$value eq ""} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc earliest_arrival {pins} {
    set found {}
    foreach pin $pins {
        set value [late_arrival $pin]
        if {$value ne ""} {
            lappend found $value
        }
    }
    return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_register_clock] && ![get_property [get_property $pin instance] is_memory]} {
            lappend found $pin
        }
    }
    return $found
}

# read registers behind a macro's outputs, write registers ahead of its inputs
proc macro_read_registers {macro} {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set ends [get_fanout -from $outputs -endpoints_only]
    set clocks {}
    foreach pin $ends {
        set clock [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
        if {[llength $clock]} {
            lappend clocks {*}$clock
        }
    }
    return [register_clock_pins [lsort -unique $clocks]]
}

proc macro_write_registers {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    return [register_clock_pins [get_fanin -to $inputs -startpoints_only]]
}

proc macro_clock_pins {macro} {
    return [get_pins -of_objects $macro -filter "is_register_clock == 1"]
}

# register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
                    lappend found [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [concat {*}$found]
}
