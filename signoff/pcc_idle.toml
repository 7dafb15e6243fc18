# the power while the block waits between frames, after the passes of frame 0
# and before frame 1 has arrived, as the project's own analysis beside the
# sign-off, which judges the pass power alone
name = "pcc-idle"
include = "signoff/pcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pcc/synth.v"
def = "build/pcc/final.def"
gds = "build/pcc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "b2b_end_ns"
# the streams complete frame 1 at 1,065,265 ns, so the window ends 5.3 us before its swap
to_ns = 1060000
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
