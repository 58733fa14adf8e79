include = "signoff/wve.limits.toml"
design = "design.json"

# The layout's build folder; another can be given with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/wve.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The grid's TopMetal1 vias are named as in the kit's technology LEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The SRAM's simulation model is the project's own: the kit's, plus faults chosen by plusarg for the
# self-test runs.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/wve_sram_model.sv"]

# The kit's extra DRC rules take over two hours on this 3.0 x 2.3 mm die, so the whole run checks
# the main rules, as a release run does, and the extra rules run apart with a copy of this file.
# The kit's density rules are judged on the filled GDS. TM2.c, the die's global TopMetal2 minimum,
# stands in signoff/pending: TopMetal2 stays with the chip.
[decks]
extra_rules = false
density = true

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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[11]", "s_axil_rdata[12]", "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "every response is OKAY and no register is wider than 11 bits, so these read 0 as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the interface specification ignores address bits 1:0 and the data and strobe bits above the widest register"

# Targets of release 1.2, which adds the SRAM self-test and the spare cells to release 1.1 (51,082
# cells, 1,203,038 um2 and 58.9 mW there). Power is the workload's, with the self-test idle. The
# locked limits stay as they are.
[[goal]]
figure = "synth_cells"
max = 55000

[[goal]]
figure = "cell_area_um2"
max = 1260000

[[goal]]
figure = "power_mw"
max = 74

# Checkers bound into the design behind the locked testbench: gated clock edges, the tally's
# counters against a shadow count, and the packer's state at reset release.
[[extra_bench]]
top = "wve_extra_tb"
files = ["tests/extra/wve_gate_edge_check.sv", "tests/extra/wve_tally_check.sv", "tests/extra/wve_pack_reset_check.sv", "tests/extra/wve_extra_tb.sv", "tb/wve_tb.sv"]
plusargs = ["+test=clk_reset:early_start"]

# The self-test cases of the interface specification, one run each, in a build of the bench that
# leaves the coding tests out (its compile time grows faster than its code). The fault runs put a
# stuck bit, an address fault or a coupling fault into one SRAM's model; the last one is first
# seen in a read-only element, where a wrong address delay would show.
[[extra_bench]]
top = "wve_tb"
files = ["tb/wve_tb.sv"]
defines = ["WVE_BIST_CASES"]
plusargs = [
  "+test=bist_pass",
  "+test=bist_refuse_enable",
  "+test=bist_refuse_frame +sram_fault=u_bank3:sa1:1020:0 +bist_expect=7:1020",
  "+test=bist_refuse_running +sram_fault=u_line2:sa0:1010:63 +bist_expect=2:1010",
  "+test=bist_frame_start",
  "+test=bist_enable_during",
  "+test=bist_clk_reset +sram_fault=u_line3:sa1:1000:40 +bist_expect=3:1000",
  "+test=bist_axil_reset +sram_fault=u_bank1:cfr1:1000:5:980:9 +bist_expect=5:980",
  "+test=bist_frame_after",
  "+test=bist_fault +sram_fault=u_line0:cff1:100:3:600:3 +bist_expect=0:600",
]
