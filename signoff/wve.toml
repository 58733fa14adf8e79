include = "signoff/wve.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/wve.v"
def = "build/flow/3_3_place.def"

# The grid's TopMetal1 vias are named as in the kit's technology LEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/wve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wve_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers transparent while shifting, so the resets come straight from their ports"
