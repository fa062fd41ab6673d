include = "signoff/l2c.limits.toml"
design = "designs/l2c.json"
patience = 4

[files]
synth = "build/l2c/1_synth.v"
odb = "build/l2c/6_final.odb"
gds = "build/l2c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "l2c_bank"
lef = "build/l2c_bank/views/l2c_bank.lef"
gds = "build/l2c_bank/6_final.gds"
lib = { slow = "build/l2c_bank/views/l2c_bank_slow.lib", typical = "build/l2c_bank/views/l2c_bank_typical.lib", fast = "build/l2c_bank/views/l2c_bank_fast.lib" }

# PORTS OUTSIDE THE SPECIFICATION'S MODES
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched by location after global placement"

# SHIFT MODE
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode reset_sync passes the reset pins straight to the registers, and the tester holds them released through shift"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by one reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["u_reset_core.stage2", "u_reset_reg.stage2"]
modes = ["func"]
reason = "each domain's reset state reaches the other as a flag, set asynchronously through its reset and cleared through the sync_2ff stages"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_csr.ack_level"]
modes = ["func"]
reason = "four-phase request and acknowledge levels, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_write", "u_reg_port.command_addr", "u_reg_port.command_wdata", "u_csr.read_data"]
modes = ["func"]
reason = "held by the sending side while its level is high, and taken only once the synchronized level is seen"
