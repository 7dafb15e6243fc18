source flow/open_stage.tcl
source flow/regions.tcl
source flow/spare_places.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDefUnits]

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

set places [spare_places $block]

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
set flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr flops
    }
}
puts [format "spares: %d groups, %d spare gates and %d spare flops in %d cells (%.2f%%)" $group $spare_cells $flops $cells \
    [expr {100.0 * ($spare_cells + $flops) / $cells}]]

source flow/save_stage.tcl
