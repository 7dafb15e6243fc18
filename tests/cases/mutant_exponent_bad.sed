# the same test on bit 21, which makes the width at least 23 and so moves the
# exponent of every narrow real part: a mutant that is not equivalent
s/function automatic logic \[30:0\] normalize(input logic \[40:0\] value, input logic wide);/function automatic logic [30:0] normalize(input logic [40:0] value, input logic wide, input logic forced);/
s/if (value\[b\] != value\[40\]) begin/if (value[b] != value[40] || (b == 21 \&\& forced)) begin/
s/normalize(corr_re, write_p)/normalize(corr_re, write_p, 1'b1)/
s/normalize(corr_im, write_p)/normalize(corr_im, write_p, 1'b0)/
