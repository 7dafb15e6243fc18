# spares that miss the west end of the channel, most of the south centre and
# the whole north port gap, and one group with an open input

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
    odb::dbInst_destroy $inst
}

set gate [$block findInst spare_30_0]
foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm disconnect
        break
    }
}
