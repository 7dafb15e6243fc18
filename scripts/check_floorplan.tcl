source flow/regions.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DESIGN_DEF)
if {[info exists ::env(DESIGN_EDIT)] && $::env(DESIGN_EDIT) ne ""} {
    source $::env(DESIGN_EDIT)
}

set block [ord::get_db_block]
set unit [$block getDefUnits]
set failures 0
proc fail {item text} {
    puts "check $item: FAIL $text"
    incr ::failures
}
proc pass {item text} {
    puts "check $item: pass $text"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
proc plain {name} {
    return [string map {\\ ""} $name]
}

# settings: halo, budgets, routing layers
set halo $::env(MACRO_HALO)
if {$halo < 10.0} {
    fail settings "macro halo $halo um is under 10 um"
}
set budgets [dict create]
foreach entry $::env(REGION_BUDGETS) {
    lassign [split $entry =] name budget
    dict set budgets $name $budget
    if {$budget > 0.60} {
        fail settings "region $name has a budget of $budget, over 0.60"
    }
}
if {$::env(PLACE_DENSITY) > 0.60} {
    fail settings "placement density $::env(PLACE_DENSITY) is over 0.60"
}
set layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set lowest [lsearch $layers $::env(MIN_ALLOWED_LAYER)]
set highest [lsearch $layers $::env(MAX_ALLOWED_LAYER)]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set index [lsearch $layers $::env($name)]
    if {$index < $lowest || $index > $highest} {
        fail settings "$name $::env($name) lies outside $::env(MIN_ALLOWED_LAYER) to $::env(MAX_ALLOWED_LAYER)"
    }
}
if {$failures == 0} {
    pass settings "halo $halo um, budgets at most 0.60, signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# nothing is wired above the top layer
set top_failures $failures
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [lsearch $layers [$layer getName]] > $highest} {
                fail layers "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[lsearch $layers [$layer getName]] > $highest} {
                fail layers "pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
if {$failures == $top_failures} {
    pass layers "no wire or pin above $::env(MAX_ALLOWED_LAYER)"
}

# macros: slot, row, side of the gap and orientation
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_failures $failures
set macros [macro_instances $block]
if {[llength $macros] != 14} {
    fail macros "[llength $macros] macros, 14 expected"
}
set slot 0
set slot_boxes {}
foreach pattern $::env(MACRO_SLOTS) {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail macros "slot $slot matches [llength $found] macros"
        incr slot
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set north [expr {[$box yMin] > $middle_y}]
    set west [expr {[$box xMax] < $middle_x}]
    if {$slot < 8} {
        set want_north 1
        set want_orient R0
        set want_west [expr {$slot < 4}]
    } else {
        set want_north 0
        set want_orient MX
        set want_west [expr {$slot in {8 9 12}}]
    }
    if {$north != $want_north} {
        fail macros "slot $slot [plain [$inst getName]] is in the wrong row"
    }
    if {$west != $want_west} {
        fail macros "slot $slot [plain [$inst getName]] is on the wrong side"
    }
    if {$orient ne $want_orient} {
        fail macros "slot $slot [plain [$inst getName]] is $orient, not $want_orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "slot $slot [plain [$inst getName]] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "slot $slot [plain [$inst getName]] leaves the core"
    }
    dict set slot_boxes $slot [list [$box xMin] [$box xMax]]
    incr slot
}
# the soft macros stand between the local macros and the centre
if {[dict size $slot_boxes] == 14} {
    if {[lindex [dict get $slot_boxes 12] 0] < [lindex [dict get $slot_boxes 9] 1]} {
        fail macros "soft bank 0 is not east of local bank 0"
    }
    if {[lindex [dict get $slot_boxes 13] 1] > [lindex [dict get $slot_boxes 10] 0]} {
        fail macros "soft bank 1 is not west of local bank 1"
    }
}
if {$failures == $macro_failures} {
    pass macros "14 macros in their slots, north row R0, south row MX"
}

# halos: no row and no cell within the halo of a macro
set keepout_failures $failures
set margin [expr {round($halo * $unit) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
        set rect [$row getBBox]
        if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
            fail halos "row [$row getName] enters the halo of [plain [$macro getName]]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set edge [$macro getBBox]
        if {[$box xMin] < [$edge xMax] + $margin && [$box xMax] > [$edge xMin] - $margin
            && [$box yMin] < [$edge yMax] + $margin && [$box yMax] > [$edge yMin] - $margin} {
            fail halos "[plain [$inst getName]] lies within the halo of [plain [$macro getName]]"
        }
    }
}
if {$failures == $keepout_failures} {
    pass halos "rows and cells keep $halo um from every macro"
}

# pins on their edges, within the gaps
set regions [floorplan_regions $block $halo]
lassign [dict get $regions north_gap] gap_x1 - gap_x2 -
lassign [dict get $regions south_centre] centre_x1 - centre_x2 -
lassign [dict get $regions channel_west] - channel_y1 - channel_y2
set die [$block getDieArea]
set pin_failures $failures
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} [list north $::env(NORTH_PINS) south $::env(SOUTH_PINS) west $::env(WEST_PINS)] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fail pins "$name belongs to no edge"
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        fail pins "$name is not placed"
        continue
    }
    incr placed_pins
    switch $side {
        north {set inside [expr {$y >= [$die yMax] - $unit && $x >= $gap_x1 && $x <= $gap_x2}]}
        south {set inside [expr {$y <= [$die yMin] + $unit && $x >= $centre_x1 && $x <= $centre_x2}]}
        west {set inside [expr {$x <= [$die xMin] + $unit && $y >= $channel_y1 && $y <= $channel_y2}]}
    }
    if {!$inside} {
        fail pins "$name at [format {%.1f %.1f} [um $x] [um $y]] is not on the $side edge within its gap"
    }
}
if {$failures == $pin_failures} {
    pass pins "$placed_pins pins on their edges within the gaps"
}

# utilization by region
set region_failures $failures
set area [dict create]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set box [$inst getBBox]
    set size [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $size}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region edges} $regions {
        lassign $edges x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set area $region [expr {([dict exists $area $region] ? [dict get $area $region] : 0.0) + $size}]
            break
        }
    }
}
set free 0.0
dict for {region edges} $regions {
    lassign $edges x1 y1 x2 y2
    set room [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set free [expr {$free + $room}]
    set used [expr {([dict exists $area $region] ? [dict get $area $region] : 0.0) / $room}]
    if {![dict exists $budgets $region]} {
        fail regions "$region has no budget"
    } elseif {$used > [dict get $budgets $region]} {
        fail regions [format "%s at %.1f%% is over its budget of %.1f%%" $region [expr {100 * $used}] [expr {100 * [dict get $budgets $region]}]]
    }
}
if {$failures == $region_failures} {
    pass regions [format "every region within its budget, %.1f%% over the core less macros" [expr {100 * $total / $free}]]
}

# scan chains, traced from scan_in through the scan data pins to scan_out
set scan_failures $failures
set on_chain [dict create]
set lengths {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
        incr flops
        if {$master ne $::env(SCAN_CELL)} {
            fail scan "[plain [$inst getName]] is $master, not $::env(SCAN_CELL)"
        }
    }
}
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}
proc is_first_stage {inst} {
    foreach pattern $::env(SYNC_FIRST_STAGES) {
        if {[string match $pattern [plain [$inst getName]]]} {
            return 1
        }
    }
    return 0
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail scan "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended ""
    while {$net ne "NULL" && $length <= $flops} {
        set next ""
        foreach entry [loads_through_buffers $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended [$load getName]
                }
                continue
            }
            if {[[$load getMTerm] getName] eq "SCD"} {
                if {$next ne ""} {
                    fail scan "chain $chain forks after [plain [$last getName]]"
                }
                set next [$load getInst]
            }
        }
        if {$ended ne "" || $next eq ""} break
        if {[dict exists $on_chain $next]} {
            fail scan "[plain [$next getName]] is on chains [dict get $on_chain $next] and $chain"
            break
        }
        dict set on_chain $next $chain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$ended eq ""} {
        fail scan "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    if {$last ne "" && [is_first_stage $last]} {
        fail scan "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend lengths $length
}
if {[dict size $on_chain] != $flops} {
    fail scan "[expr {$flops - [dict size $on_chain]}] of $flops flops are on no chain"
}
if {[llength $lengths] == $::env(SCAN_CHAINS)} {
    set core_lengths [lrange $lengths 0 [expr {$::env(SCAN_CORE_CHAINS) - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        fail scan "the $::env(SCAN_CORE_CLOCK) chains differ by $spread flops ($core_lengths)"
    }
}
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enabled 0
foreach entry [loads_through_buffers $enable] {
    lassign $entry kind load
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SCE"} {
        incr enabled
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        incr gates
    }
}
if {$enabled != $flops + $gates} {
    fail scan "$::env(SCAN_ENABLE) reaches $enabled scan enables of [expr {$flops + $gates}]"
}
if {$failures == $scan_failures} {
    pass scan "[llength $lengths] chains of $lengths flops, $flops flops and $gates clock gates on $::env(SCAN_ENABLE)"
}

if {$failures} {
    puts "check floorplan: $failures failures"
    exit 1
}
puts "check floorplan: all passed"
