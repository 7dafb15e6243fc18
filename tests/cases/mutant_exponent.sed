# mutant 23 of sign-off's draw on the release 2.0 RTL (22 before): in the normalization of the real part, the
# test of bit 2 against the sign stuck at 1, which makes the width at least 4
s/function automatic logic \[30:0\] normalize(input logic \[40:0\] value, input logic wide);/function automatic logic [30:0] normalize(input logic [40:0] value, input logic wide, input logic forced);/
s/if (value\[b\] != value\[40\]) begin/if (value[b] != value[40] || (b == 2 \&\& forced)) begin/
s/normalize(corr_re, write_p)/normalize(corr_re, write_p, 1'b1)/
s/normalize(corr_im, write_p)/normalize(corr_im, write_p, 1'b0)/
