# the macro's Liberty has no read arc from A_BIST_CLK, so each A_CLK read arc
# is copied to it, or the model's own 1 ns path wins on the shared clock
/(IOPATH A_CLK A_DOUT\[[0-9]*\] /{
p
s/A_CLK/A_BIST_CLK/
}
