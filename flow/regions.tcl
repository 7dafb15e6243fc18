proc macro_instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# channel in three parts, south centre and north port gap, from the placed macros
proc floorplan_regions {block halo_um} {
    set unit [$block getDefUnits]
    set halo [expr {round($halo_um * $unit)}]
    set core [$block getCoreArea]
    set core_x1 [$core xMin]
    set core_y1 [$core yMin]
    set core_x2 [$core xMax]
    set core_y2 [$core yMax]
    set middle [expr {($core_y1 + $core_y2) / 2}]

    set north {}
    set south {}
    foreach inst [macro_instances $block] {
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box yMin] > $middle} {
            lappend north $edges
        } else {
            lappend south $edges
        }
    }
    if {![llength $north] || ![llength $south]} {
        error "floorplan_regions: macros are not in two rows"
    }

    set channel_y1 [expr {[tcl::mathfunc::max {*}[lmap edges $south {lindex $edges 3}]] + $halo}]
    set channel_y2 [expr {[tcl::mathfunc::min {*}[lmap edges $north {lindex $edges 2}]] - $halo}]
    lassign [widest_gap $north $core_x1 $core_x2] gap_x1 gap_x2
    lassign [widest_gap $south $core_x1 $core_x2] centre_x1 centre_x2
    set gap_x1 [expr {$gap_x1 + $halo}]
    set gap_x2 [expr {$gap_x2 - $halo}]
    set centre_x1 [expr {$centre_x1 + $halo}]
    set centre_x2 [expr {$centre_x2 - $halo}]

    set regions [dict create]
    dict set regions channel_west [list $core_x1 $channel_y1 $centre_x1 $channel_y2]
    dict set regions channel_centre [list $centre_x1 $channel_y1 $centre_x2 $channel_y2]
    dict set regions channel_east [list $centre_x2 $channel_y1 $core_x2 $channel_y2]
    dict set regions south_centre [list $centre_x1 $core_y1 $centre_x2 $channel_y1]
    dict set regions north_gap [list $gap_x1 $channel_y2 $gap_x2 $core_y2]
    return $regions
}

# the widest free stretch of x between the macros of one row
proc widest_gap {row x1 x2} {
    set edges [lsort -integer -index 0 $row]
    set best {0 0}
    set last $x1
    foreach edge $edges {
        lassign $edge left right
        if {$left - $last > [lindex $best 1] - [lindex $best 0]} {
            set best [list $last $left]
        }
        set last [expr {max($last, $right)}]
    }
    if {$x2 - $last > [lindex $best 1] - [lindex $best 0]} {
        set best [list $last $x2]
    }
    return $best
}
