# the 125 MHz grade: the same function and runs with clk at 8 ns in func and
# bist; the bench check here runs the testbench at the grade's period
name = "pcc-125"
include = "signoff/pcc.limits.toml"
design = "design_125.json"
patience = 4

[files]
synth = "build/pcc/synth.v"
def = "build/pcc/final.def"
gds = "build/pcc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# the grade is laid out anew as a drop-in for release 1.0, whose floorplan
# make rebuilds from the release commit's own files
[frozen]
start = "build/pcc/release_1_0/build/pcc/2_1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0 in the chip, so the outline, core, pins, pin order and ports stay those of release 1.0's floorplan"

[[goal]]
figure = "power_mw"
max = 63.0

# as at a release of over 10,000 cells; the extra rules run on one core for over an hour here
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "b2b_start_ns"
to_ns = "b2b_end_ns"
# the chip's TopMetal2 taps land at mid-height on the five TopMetal1 straps of each rail
sources.VDD = [["TopMetal1", 647.22, 536.76], ["TopMetal1", 1496.74, 536.76], ["TopMetal1", 2346.26, 536.76], ["TopMetal1", 3195.78, 536.76], ["TopMetal1", 4045.30, 536.76]]
sources.VSS = [["TopMetal1", 222.46, 536.76], ["TopMetal1", 1071.98, 536.76], ["TopMetal1", 1921.50, 536.76], ["TopMetal1", 2771.02, 536.76], ["TopMetal1", 3620.54, 536.76]]

# the locked budgets name no test ports, and no functional port in shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "comp_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "loc_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "soft_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# two survivors of the mutant draw are equivalent, as the specification argues:
# bit 9 of the rotator's negative limit, which no sample reaches, and the
# store's width forced to at least 4 bits, which leaves every shift as it was

[[coverage.exclude]]
module = "pcc_sincos"
text = ["default: value = 11'd0;"]
reason = "the fold keeps the table index within 0 to 128, and the case lists every one of them"

[[coverage.exclude]]
module = "pcc_solver"
text = ["solve_iterations <= (iterations == 4'd0) ? 4'd1 : iterations;"]
reason = "SOLVE_ITER stores 1 for a write of 0 and resets to 4, so the solver never receives 0 iterations"

[[coverage.exclude]]
module = "pcc_solver"
text = ["default: begin"]
reason = "the state register takes only the six codes of its type; the default serves the two unused codes"

[[coverage.exclude]]
module = "pcc_bist_ctrl"
text = ["default: begin"]
reason = "the state register takes only the six codes of its type; the default serves the two unused codes"

[[coverage.exclude]]
module = "pcc_solver"
text = ["assign rhs_index = (s0_unknown_i < 4'd10) ? s0_unknown_i : 4'd0;"]
reason = "the row's unknown is the row number plus 0 or 5, and the row runs to 9 only in a joint solve, where the offset is 0, so the index never reaches 10; the guard only gives the read a value there"

[[coverage.exclude]]
module = "pcc_residual"
text = ["assign head = (read_ptr < PW'(DEPTH)) ? buffer[read_ptr] : '0;"]
reason = "read_ptr resets to 0 and wraps from DEPTH - 1 to 0, so it never reaches DEPTH; the guard only gives the read a value there"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the interface ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave registers its response from the setup phase, so PREADY can rise only in the access phase and PENABLE adds nothing"

# clock-domain crossings; the APB request and acknowledge are four-phase levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.request"]
reason = "request and acknowledge levels of the APB handshake, each through a two-flop pcc_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.held", "u_apb_reset.meta"]
modes = ["func", "bist"]
reason = "presetn is asserted asynchronously and released through pcc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_clk_run.held", "u_apb.u_clk_run.meta", "u_core_reset.held", "u_core_reset.meta"]
modes = ["func", "bist"]
reason = "rst_n is released through pcc_reset_sync in clk and sets the pclk side's clk-reset flag asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_err", "u_apb.response_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "the clk side loads the response before it raises the acknowledge, and the pclk side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.write_data"]
reason = "the pclk side loads the request's address, direction and data only when a request starts and holds them while the request is high; the clk side reads them after the synchronized request"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n", "u_apb.address", "u_apb.write", "u_apb.write_data"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester holds both resets inactive; the APB request registers only shift along chain 9"
