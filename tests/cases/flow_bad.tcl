# a layout and constraints that break each rule of the flow checks once

set_input_delay -clock clk 1.0 [get_ports no_such_port]
set_false_path -from [get_pins no_such_cell/Q]
unset_output_delay -clock pclk [get_ports apb_pready]

set block [ord::get_db_block]
set macro [$block findInst {g_sram\[5\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
set other [[$block findInst {g_sram\[4\].u_sram.u_macro}] getBBox]
$macro setLocation [expr {[$other xMin] + 1000}] [$other yMin]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
        [$inst findITerm VDD] disconnect
        break
    }
}
