# group 12 without its spare flops

set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
    if {[string match spare_12_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend removed $inst
    }
}
set held {}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $held] {
    $net setDoNotTouch 1
}
