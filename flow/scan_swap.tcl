source flow/open_stage.tcl

# every flip-flop becomes the scan flop; its scan data reads its own output
# until the chains are stitched, so that no pin is left open
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_pins [lmap mterm [$scan_master getMTerms] {$mterm getName}]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master getName] in [list $::env(CLOCK_GATE_CELL) $::env(SCAN_CELL)]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin ni $scan_pins} {
            error "scan_swap: $name ([$master getName]) has pin $pin that $::env(SCAN_CELL) lacks"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    incr swapped
}
puts "scan_swap: $swapped flops swapped to $::env(SCAN_CELL)"

source flow/save_stage.tcl
