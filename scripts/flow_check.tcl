read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_def $::env(DESIGN_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {item text} {
    puts "check $item: FAIL $text"
    incr ::failures
}
proc plain {name} {
    return [string map {\\ ""} $name]
}

# every query of the constraints must find something
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sta_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sta_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc constraints/$::env(MODE).sdc
if {[info exists ::env(DESIGN_EDIT)] && $::env(DESIGN_EDIT) ne ""} {
    source $::env(DESIGN_EDIT)
}
foreach query $::unmatched {
    fail constraints "$::env(MODE).sdc: $query matches nothing"
}
if {![llength $::unmatched]} {
    puts "check constraints: pass $::env(MODE).sdc: every query matches"
}

# every endpoint is constrained: register pins by the timer, outputs that
# switch by their slack
proc is_tied {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
sta::with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set count 0
if {[regexp {(\d+) unconstrained endpoint} $unconstrained -> number]} {
    set count $number
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [is_tied [$bterm getNet]]} continue
    if {[get_property [sta_get_ports [$bterm getName]] slack_max] eq "INF"} {
        fail endpoints "$::env(MODE): output [$bterm getName] has no required time"
        incr count
    }
}
if {$count} {
    fail endpoints "$::env(MODE): $count unconstrained endpoints"
    puts $unconstrained
} else {
    puts "check endpoints: pass $::env(MODE): no unconstrained endpoint"
}

if {![info exists ::env(CHECK_LAYOUT)] || !$::env(CHECK_LAYOUT)} {
    if {$failures} {
        puts "check flow $::env(MODE): $failures failures"
        exit 1
    }
    puts "check flow $::env(MODE): all passed"
    exit 0
}

# macros fixed, inside the core, apart, on the grid
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail macros "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail macros "$name is off the manufacturing grid"
    }
    foreach {other edges} $boxes {
        lassign $edges x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            fail macros "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 28} {
    fail macros "[expr {[llength $boxes] / 2}] macros, 14 expected"
}

# supplies: every supply pin on VDD or VSS, and the grid reaches every cell
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            if {$open < 10} {
                fail supplies "[plain [$inst getName]]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
            incr open
        }
    }
}
if {$open >= 10} {
    fail supplies "$open supply pins are open in all"
}
# global placement leaves cells off their rows, so a legalized copy is
# checked, without the placement's blockages and regions
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
if {[catch {detailed_placement} result]} {
    fail supplies "the placement could not be legalized for the check: $result"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail supplies "the $net grid does not reach every cell"
    }
}

if {$failures} {
    puts "check flow $::env(MODE): $failures failures"
    exit 1
}
puts "check flow $::env(MODE): all passed"
