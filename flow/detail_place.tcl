source flow/open_stage.tcl

# the density caps served global placement; the legalizer takes them for full blockages
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

source flow/save_stage.tcl
