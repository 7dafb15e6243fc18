source flow/open_stage.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDefUnits]
set core [$block getCoreArea]

# group contents: gates by count, then tie cells at a fanout of at most eight
set gates {}
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend gates $master
    }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
}] 0]

# the nearest point of a row to x y
proc nearest_row_point {block x y} {
    set best {}
    set best_distance 1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# group places on a grid over the core, moved onto the rows; points that land
# within half a pitch of a place already taken are dropped
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set columns [expr {int(ceil(double([$core dx]) / ($pitch_x * $unit)))}]
set lines [expr {int(ceil(double([$core dy]) / ($pitch_y * $unit)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set merge [expr {min($step_x, $step_y) / 2}]
set places {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
        lassign [nearest_row_point $block $x $y] x y
        set taken 0
        foreach place $places {
            if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < $merge} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend places [list $x $y]
        }
    }
}

# each group in a block of five rows around its place, inputs tied low
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set per_row [expr {int(ceil([llength $gates] / 5.0))}]
set group 0
set spare_cells 0
foreach place $places {
    lassign $place centre_x centre_y
    set inputs {}
    set members {}
    set index 0
    foreach master $gates {
        set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
        set x [expr {round($centre_x + (($index % $per_row) - $per_row / 2.0) * 3 * $row_height)}]
        set y [expr {round($centre_y + (($index / $per_row) - 2.5) * $row_height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        incr index
        incr spare_cells
    }
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
        set inst [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie"]
        $inst setLocation [expr {round($centre_x + ($tie - 2) * 2 * $row_height)}] [expr {round($centre_y + 3 * $row_height)}]
        $inst setPlacementStatus PLACED
        lappend members $inst
        set net [odb::dbNet_create $block "spare_${group}_low_$tie"]
        [$inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie
    }
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    puts [format "spares: group %d at %.1f %.1f, %d gates and %d ties" $group \
        [expr {double($centre_x) / $unit}] [expr {double($centre_y) / $unit}] [llength $gates] $tie]
    incr group
}
global_connect
detailed_placement
check_placement -verbose

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts [format "spares: %d groups, %d spare gates in %d cells (%.2f%%)" $group $spare_cells $cells \
    [expr {100.0 * $spare_cells / $cells}]]

source flow/save_stage.tcl
