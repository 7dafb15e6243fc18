# mutant 10 of sign-off's draw on the release 2.0 RTL (9 before): bit 9 of the negative limit of the saturation
# of the imaginary part inverted, so that it returns -1536
s/function automatic logic signed \[11:0\] sat12(input logic signed \[12:0\] value);/function automatic logic signed [11:0] sat12(input logic signed [12:0] value, input logic forced);/
s/return -12'sd2048;/return forced ? -12'sd1536 : -12'sd2048;/
s/out_re <= sat12(round_re);/out_re <= sat12(round_re, 1'b0);/
s/out_im <= sat12(round_im);/out_im <= sat12(round_im, 1'b1);/
