# a layout and settings that break each floorplan and scan rule once

set ::env(MAX_ROUTING_LAYER) TopMetal2
set ::env(REGION_BUDGETS) "$::env(REGION_BUDGETS) channel_west=0.70 channel_centre=0.30"

set block [ord::get_db_block]
set macro [$block findInst {g_sram\[0\].u_sram.u_macro}]
set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation {*}$corner
$macro setPlacementStatus FIRM

set bterm [$block findBTerm apb_psel]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer TopMetal2]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 200}] 100000 [$die xMax] 100200

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    if {$moved == 0} {
        set box [$macro getBBox]
        $inst setLocation [expr {[$box xMax] + 2000}] [$box yMin]
    } else {
        [$inst findITerm SCD] disconnect
        break
    }
    incr moved
}
