# a netlist whose res_tvalid register has lost its reset

set block [ord::get_db_block]
set net [[$block findBTerm res_tvalid] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
}
if {$driver eq "" || [$driver findITerm RESET_B] eq "NULL"} {
    error "unreset_control: no register with a reset drives res_tvalid"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] unreset_control_tie]
set high [odb::dbNet_create $block unreset_control_high]
[$tie findITerm L_HI] connect $high
set reset [$driver findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "unreset_control: [$driver getName] has no reset"
