# a netlist in which bit 0 of macro 5's BIST write data comes from its BIST address bit 0

set macro [[ord::get_db_block] findInst {g_sram[5].u_sram.u_macro}]
set data [$macro findITerm {A_BIST_DIN[0]}]
set address [[$macro findITerm {A_BIST_ADDR[0]}] getNet]
puts "bist_data_cut: [$macro getName] A_BIST_DIN\[0\] moves from [[$data getNet] getName] to [$address getName]"
$data disconnect
$data connect $address
