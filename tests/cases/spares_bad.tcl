# spares that miss the west end of the channel, most of the south centre and
# the whole north port gap, one group with an open input, and one gate that
# repair may touch

set block [ord::get_db_block]
set unit [$block getDefUnits]
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] - group]} continue
    set box [$inst getBBox]
    if {[$box xMax] < 700 * $unit || [$box yMax] < 250 * $unit || [$box yMin] > 740 * $unit} {
        lappend removed $inst
    }
}
foreach inst $removed {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}

set gate [$block findInst spare_30_0]
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        break
    }
}

[$block findInst spare_31_0] setDoNotTouch 0
