# four small buffers between the core clock port and its root buffer

set net [[[ord::get_db_block] findBTerm clk] getNet]
for {set index 0} {$index < 4} {incr index} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name clock_late -net_name clock_late_net
}
