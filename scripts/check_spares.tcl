source flow/regions.tcl

# the database, since a DEF does not carry dont_touch
read_db $::env(DESIGN_DB)
if {[info exists ::env(DESIGN_EDIT)] && $::env(DESIGN_EDIT) ne ""} {
    source $::env(DESIGN_EDIT)
}

set block [ord::get_db_block]
set unit [$block getDefUnits]
set failures 0
set failed [dict create]
proc fail {item text} {
    puts "check $item: FAIL $text"
    incr ::failures
    dict incr ::failed $item
}
proc pass {item text} {
    puts "check $item: pass $text"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# fill, decap and antenna cells are no logic
proc is_logic {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![string match sg13g2_fill_* $name]
                  && ![string match sg13g2_decap_* $name] && $name ne "sg13g2_antennanp"}]
}

# spare cells by group from their names, and by kind from their cells
set groups [dict create]
set flops [dict create]
set ties [dict create]
set cells 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    if {![regexp {^spare_([0-9]+)_} [$inst getName] - group]} {
        lappend others $inst
    } elseif {[$master getName] in [list $::env(SPARE_TIE) $::env(SPARE_TIE_HIGH)]} {
        dict lappend ties $group $inst
    } elseif {[$master isSequential]} {
        dict lappend flops $group $inst
    } else {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    fail groups "no spare groups"
}

# every spare gate and tie, and every tie net, is kept from repair and ECO
# edits; the flops are not, because the tree and hold repair reach them
set loose {}
foreach inst [concat {*}[dict values $groups] {*}[dict values $ties]] {
    if {![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
}
foreach inst [concat {*}[dict values $ties]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && ![$net isDoNotTouch]} {
            lappend loose [$net getName]
        }
    }
}
if {[llength $loose]} {
    fail dont_touch "[llength $loose] spare cells or tie nets without dont_touch, first [lindex $loose 0]"
} else {
    pass dont_touch "every spare gate, tie and tie net is dont_touch"
}

# a gate that an ECO has wired into the logic is used: its output drives a
# load or an input leaves the spare ties
proc is_used {inst tie_name} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 1
            }
            continue
        }
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getMaster]
                }
            }
        }
        if {$driver eq "" || [$driver getName] ne $tie_name} {
            return 1
        }
    }
    return 0
}

# the port that a clock pin hangs from, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq $::env(CLOCK_GATE_CELL)} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc tied_by {iterm masters} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $masters} {
            return 1
        }
    }
    return 0
}

# a spare flop is used once its data or reset leaves the ties; its output
# only feeds the next flop's scan data
proc flop_used {inst} {
    return [expr {![tied_by [$inst findITerm D] $::env(SPARE_TIE)] || ![tied_by [$inst findITerm RESET_B] $::env(SPARE_TIE_HIGH)]}]
}

# each spare flop reaches the core clock, the scan enable and a chain
proc flop_faults {inst} {
    set faults {}
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $::env(SCAN_CORE_CLOCK)} {
        lappend faults "clock from '$port', not $::env(SCAN_CORE_CLOCK)"
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
        lappend faults "scan enable open"
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend faults "scan data open"
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2 && [llength [$output getBTerms]] == 0} {
        lappend faults "output drives no chain"
    }
    return $faults
}

# each group: tied gates and flops, packed together; used cells are listed
set tie_name $::env(SPARE_TIE)
set wanted 0
foreach entry $::env(SPARE_GROUP) {
    incr wanted [lindex [split $entry :] 1]
}
set centres [dict create]
set spare_gates 0
set used_gates 0
set spare_flops 0
set used_flops 0
dict for {group members} $groups {
    set group_flops [expr {[dict exists $flops $group] ? [dict get $flops $group] : {}}]
    if {[llength $group_flops] < $::env(SPARE_FLOPS)} {
        fail flops "spare_$group has [llength $group_flops] flops, under $::env(SPARE_FLOPS)"
    }
    foreach inst $group_flops {
        set faults [flop_faults $inst]
        if {[llength $faults]} {
            fail flops "[$inst getName]: [join $faults {, }]"
        }
        if {[flop_used $inst]} {
            puts "spares: spare_$group used: [$inst getName] ([[$inst getMaster] getName])"
            incr used_flops
        } else {
            incr spare_flops
        }
    }
    set x1 1e30
    set y1 1e30
    set x2 -1e30
    set y2 -1e30
    set sum_x 0.0
    set sum_y 0.0
    set used_here {}
    foreach inst $members {
        set master [$inst getMaster]
        if {[is_used $inst $tie_name]} {
            lappend used_here "[$inst getName] ([$master getName])"
            incr used_gates
        } else {
            incr spare_gates
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    foreach inst [concat $members $group_flops] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    if {[llength $used_here]} {
        puts "spares: spare_$group [llength $used_here] used: [join $used_here {, }]"
    }
    if {[llength $members] != $wanted} {
        fail groups "spare_$group has [llength $members] gates, not $wanted"
    }
    if {[um [expr {max($x2 - $x1, $y2 - $y1)}]] > 100.0} {
        fail groups [format "spare_%s spreads over %.0f by %.0f um" $group [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
dict for {group members} $flops {
    if {![dict exists $groups $group]} {
        fail flops "spare_$group holds [llength $members] flops and no gates"
    }
}
if {![dict exists $failed flops]} {
    pass flops "every group holds at least $::env(SPARE_FLOPS) scan flops on $::env(SCAN_CORE_CLOCK) and a chain; $used_flops used, the other $spare_flops tied"
}
dict for {group members} $ties {
    foreach inst $members {
        set net [[lindex [lmap iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set iterm
        }] 0] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads > $::env(SPARE_TIE_FANOUT)} {
            fail groups "[$inst getName] ties $loads inputs, over $::env(SPARE_TIE_FANOUT)"
        }
    }
}
if {![dict exists $failed groups]} {
    pass groups "[dict size $groups] groups of $wanted gates; $used_gates gates used, the other $spare_gates tied with outputs open"
}

# at least the planned share of the cells, used gates and flops not counted
set unused [expr {$spare_gates + $spare_flops}]
set share [expr {double($unused) / $cells}]
if {$share < $::env(SPARE_SHARE)} {
    fail share [format "%d unused spare gates and flops are %.2f%% of %d cells, under %.2f%%" $unused [expr {100 * $share}] $cells [expr {100 * $::env(SPARE_SHARE)}]]
} else {
    pass share [format "%d unused spare gates and flops are %.2f%% of %d cells (%d used)" $unused [expr {100 * $share}] $cells [expr {$used_gates + $used_flops}]]
}

# every region holds a group, and every cell lies within reach of one
set regions [floorplan_regions $block $::env(MACRO_HALO)]
proc region_of {regions x y} {
    dict for {name edges} $regions {
        lassign $edges x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return outside
}
set reach [expr {$::env(SPARE_REACH) * $unit}]
set region_groups [dict create]
dict for {name edges} $regions {
    dict set region_groups $name 0
}
dict for {group centre} $centres {
    dict incr region_groups [region_of $regions {*}$centre]
}
set worst [dict create]
set far 0
foreach inst $others {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    dict for {group centre} $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    set region [region_of $regions $x $y]
    if {![dict exists $worst $region] || [lindex [dict get $worst $region] 0] < $nearest} {
        dict set worst $region [list $nearest [$inst getName]]
    }
    if {$nearest > $reach} {
        incr far
    }
}
set reach_failures $failures
foreach region [lsort [dict keys $worst]] {
    lassign [dict get $worst $region] distance name
    set count [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : 0}]
    puts [format "spares: %-16s %3d groups, farthest cell %6.1f um (%s)" $region $count [um $distance] $name]
    if {$distance > $reach} {
        fail reach [format "%s lies %.1f um from the nearest group, over %.0f um" $name [um $distance] $::env(SPARE_REACH)]
    }
}
dict for {region count} $region_groups {
    if {$count == 0} {
        fail regions "$region holds no spare group"
    }
}
if {$far} {
    fail reach "$far cells lie over $::env(SPARE_REACH) um from every group"
}
if {$failures == $reach_failures} {
    pass reach "every region holds a group, and every cell lies within $::env(SPARE_REACH) um of one"
}

if {$failures} {
    puts "check spares: $failures failures"
    exit 1
}
puts "check spares: all passed"
