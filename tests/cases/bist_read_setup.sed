# every read arc of macro 10 at 10.45 ns, into the setup window of its read register
/(INSTANCE g_sram\\\[10\\\]\\\.u_sram\\\.u_macro)/,/(TIMINGCHECK/{
s/(IOPATH \(A_CLK\|A_BIST_CLK\) \(A_DOUT\[[0-9]*\]\) .*/(IOPATH \1 \2 (10.4500::10.4500) (10.4500::10.4500))/
}
