# every read arc of macro 10 at 12 ns, two beyond the clk period
/(INSTANCE g_sram\\\[10\\\]\\\.u_sram\\\.u_macro)/,/(TIMINGCHECK/{
s/(IOPATH \(A_CLK\|A_BIST_CLK\) \(A_DOUT\[[0-9]*\]\) .*/(IOPATH \1 \2 (12.0000::12.0000) (12.0000::12.0000))/
}
