source flow/regions.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
set def [expr {[info exists ::env(DESIGN_DEF)] ? $::env(DESIGN_DEF) : "$::env(RESULTS)/placed.def"}]
read_def $def

set block [ord::get_db_block]
set unit [$block getDefUnits]
set regions [floorplan_regions $block $::env(MACRO_HALO)]
set budgets [dict create]
foreach entry $::env(REGION_BUDGETS) {
    lassign [split $entry =] name budget
    dict set budgets $name $budget
}

# fill, decap and antenna cells do not count
proc counts {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![string match sg13g2_fill_* $name]
                  && ![string match sg13g2_decap_* $name] && $name ne "sg13g2_antennanp"}]
}

proc value_or_zero {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

# a cell counts in the region that holds its centre
set area [dict create]
set cells [dict create]
set outside 0.0
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counts $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set size [expr {double([$box getDX]) * [$box getDY] / $unit / $unit}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set total [expr {$total + $size}]
    set home ""
    dict for {name edges} $regions {
        lassign $edges x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set home $name
            break
        }
    }
    if {$home eq ""} {
        set outside [expr {$outside + $size}]
        continue
    }
    dict incr cells $home
    dict set area $home [expr {[value_or_zero $area $home] + $size}]
}

set free 0.0
puts [format "%-16s %12s %12s %8s %8s %8s" region "area um2" "cells um2" cells util budget]
dict for {name edges} $regions {
    lassign $edges x1 y1 x2 y2
    set room [expr {double($x2 - $x1) * ($y2 - $y1) / $unit / $unit}]
    set free [expr {$free + $room}]
    set used [value_or_zero $area $name]
    puts [format "%-16s %12.0f %12.0f %8d %7.1f%% %7.1f%%" $name $room $used [value_or_zero $cells $name] \
        [expr {100 * $used / $room}] [expr {100 * [value_or_zero $budgets $name]}]]
}
puts [format "%-16s %12.0f %12.0f %8s %7.1f%%" "core less macros" $free $total "" [expr {100 * $total / $free}]]
if {$outside > 0} {
    puts [format "cells outside every region: %.0f um2" $outside]
}
