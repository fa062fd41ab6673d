include = "signoff/l2c_bank.limits.toml"
design = "designs/l2c_bank.json"

[files]
synth = "build/l2c_bank/1_synth.v"
odb = "build/l2c_bank/6_final.odb"
gds = "build/l2c_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_bank.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The bank is tested where it stands, in the top's bench, so the top's mode-table SRAM needs its entry too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched by location after global placement"
