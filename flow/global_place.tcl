source flow/open_stage.tcl
source flow/regions.tcl

# each region's budget caps its density by a partial blockage
set block [ord::get_db_block]
set unit [$block getDefUnits]
set regions [floorplan_regions $block $::env(MACRO_HALO)]
foreach entry $::env(REGION_BUDGETS) {
    lassign [split $entry =] name budget
    if {![dict exists $regions $name]} {
        error "global_place: no region $name"
    }
    set box [lmap value [dict get $regions $name] {expr {double($value) / $unit}}]
    create_blockage -region $box -max_density [expr {round(100 * $budget)}]
    puts "global_place: $name [format {%.1f %.1f %.1f %.1f} {*}$box] at most [expr {round(100 * $budget)}]%"
}

# the registers of the bus clock stand at the west end of the channel, beside
# their port, so that its tree stays as short as release 1.0's
# the channel's edge rows are left out, since the macros' read registers
# stand there
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [dict get $regions channel_west] west_x1 west_y1 west_x2 west_y2
set west_x2 [expr {$west_x1 + round($::env(BUS_CLOCK_REACH) * $unit)}]
set west_y1 [expr {$west_y1 + 3 * $row_height}]
set west_y2 [expr {$west_y2 - 3 * $row_height}]
set west_region [odb::dbRegion_create $block bus_clock]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region $west_x1 $west_y1 $west_x2 $west_y2
set west_group [odb::dbGroup_create $west_region bus_clock]
set west_count 0
foreach iterm [[[$block findBTerm $::env(CTS_BUS_CLOCK)] getNet] getITerms] {
    $west_group addInst [$iterm getInst]
    incr west_count
}
if {!$west_count} {
    error "global_place: $::env(CTS_BUS_CLOCK) clocks no register"
}
puts "global_place: $west_count registers of $::env(CTS_BUS_CLOCK) within $::env(BUS_CLOCK_REACH) um of the west edge"

# read registers stand at their macro's pin edge, just past the halo, held
# there while the rest is placed
set halo [expr {round($::env(MACRO_HALO) * $unit)}]
set held {}
foreach macro [macro_instances $block] {
    set box [$macro getBBox]
    set north [expr {[$box yMin] > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst ne $macro && [[$inst getMaster] isSequential]} {
                lappend registers [list $inst [[$iterm getBBox] xCenter]]
            }
        }
    }
    set edge [expr {$north ? [$box yMin] - $halo - 2 * $row_height : [$box yMax] + $halo}]
    set last {0 0}
    set index 0
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry inst x
        set row [expr {$index % 2}]
        set width [[$inst getMaster] getWidth]
        set x [expr {max($x - $width / 2, [lindex $last $row])}]
        $inst setLocation $x [expr {$edge + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lset last $row [expr {$x + $width}]
        lappend held $inst
        incr index
    }
}
puts "global_place: [llength $held] read registers held at the macro pins"

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# the region guides global placement alone: left in, it would make every later
# legalization move other cells, the spare groups and read registers among
# them, out of it
foreach inst [$west_group getInsts] {
    $west_group removeInst $inst
}
odb::dbRegion_destroy $west_region

foreach inst $held {
    $inst setPlacementStatus PLACED
}

source flow/save_stage.tcl
