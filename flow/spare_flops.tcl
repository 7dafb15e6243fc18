source flow/spare_places.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster $::env(SCAN_CELL)]
set low_master [$db findMaster $::env(SPARE_TIE)]
set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set clock_net [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_width [$flop_master getWidth]

proc tie_net {master name net_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

# two or more scan flops a row below each group's gates, made before the
# stitch so that they join the chains; their clock is the core clock's port
# net, which the tree reaches later, and data and reset are tied inactive.
# Only the ties are dont_touch: the tree builder and hold repair must still
# reconnect the flops' clock and scan pins.
set group 0
set made 0
foreach place [spare_places $block] {
    lassign $place centre_x centre_y
    set y [expr {$centre_y - 4 * $row_height}]
    set span [expr {$::env(SPARE_FLOPS) * ($flop_width + 2 * $row_height)}]
    lassign [tie_net $low_master "spare_${group}_flop_tie_lo" "spare_${group}_flop_low" [expr {$centre_x + $span / 2}] $y] low_tie low
    lassign [tie_net $high_master "spare_${group}_flop_tie_hi" "spare_${group}_flop_high" [expr {$centre_x + $span / 2 + $row_height}] $y] high_tie high
    for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
        set inst [odb::dbInst_create $block $flop_master "spare_${group}_flop_$index"]
        $inst setLocation [expr {round($centre_x - $span / 2 + $index * ($flop_width + 2 * $row_height))}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        incr made
    }
    foreach item [list $low_tie $low $high_tie $high] {
        $item setDoNotTouch 1
    }
    incr group
}
global_connect
puts "spare_flops: $made flops in $group groups on $::env(SCAN_CORE_CLOCK)"
