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
from_ns = "b2b_start_ns"
to_ns = "b2b_end_ns"
