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
# within half a pitch of a place already taken are dropped. The places depend
# on the core and rows alone, so the flops made before the stitch and the
# gates made after placement find the same group at the same index.
proc spare_places {block} {
    set unit [$block getDefUnits]
    set core [$block getCoreArea]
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
    return $places
}
