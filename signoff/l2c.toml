include = "signoff/l2c.limits.toml"
design = "designs/l2c.json"
patience = 4

# The ECO stage reads the sign-off extraction of the database named here.
[vars]
stage = "11_eco"

[files]
synth = "build/l2c/1_synth.v"
odb = "build/l2c/$stage.odb"
gds = "build/l2c/$stage.gds"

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
gds = "build/l2c_bank/8_eco.gds"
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
scheme = "synchroniser"
from = ["u_reset_reg.stage2", "u_csr.core_ready"]
modes = ["func"]
reason = "each domain's reset state, a flop of its own clock, reaches the other domain's logic only through sync_2ff"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["core0_snp_addr[0]", "core0_snp_addr[1]", "core0_snp_addr[2]", "core0_snp_addr[3]", "core0_snp_addr[4]", "core1_snp_addr[0]", "core1_snp_addr[1]", "core1_snp_addr[2]", "core1_snp_addr[3]", "core1_snp_addr[4]", "core2_snp_addr[0]", "core2_snp_addr[1]", "core2_snp_addr[2]", "core2_snp_addr[3]", "core2_snp_addr[4]", "core3_snp_addr[0]", "core3_snp_addr[1]", "core3_snp_addr[2]", "core3_snp_addr[3]", "core3_snp_addr[4]"]
reason = "a snoop names a whole 32-byte line, so the byte offset of its address is zero"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]"]
reason = "the memory is read in whole 32-byte lines"

[[allow]]
what = "constant_output"
names = ["mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]"]
reason = "a write-back starts on a 32-byte line and an uncached write covers a whole 16-byte row"

[[allow]]
what = "constant_output"
names = ["mem_arburst[0]", "mem_arburst[1]", "mem_awburst[0]", "mem_awburst[1]", "mem_arsize[0]", "mem_arsize[1]", "mem_arsize[2]", "mem_awsize[0]", "mem_awsize[1]", "mem_awsize[2]"]
reason = "every burst is INCR of 16-byte beats, as the interface note's memory port states"

[[allow]]
what = "constant_output"
names = ["mem_arlen[0]", "mem_arlen[1]", "mem_arlen[2]", "mem_arlen[3]", "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]", "mem_awlen[1]", "mem_awlen[2]", "mem_awlen[3]", "mem_awlen[4]", "mem_awlen[5]", "mem_awlen[6]", "mem_awlen[7]"]
reason = "a read is always two beats, and a write two beats for a write-back or one for an uncached write, so only bit 0 of AWLEN changes"

[[allow]]
what = "constant_output"
names = ["mem_arid[2]", "mem_arid[3]", "mem_awid[3]"]
reason = "read IDs are the bank number and write IDs have bit 3 set over the outstanding-write table entry"

[[allow]]
what = "constant_output"
names = ["mem_wstrb[0]", "mem_wstrb[1]", "mem_wstrb[2]", "mem_wstrb[3]", "mem_wstrb[4]", "mem_wstrb[5]", "mem_wstrb[6]", "mem_wstrb[7]", "mem_wstrb[8]", "mem_wstrb[9]", "mem_wstrb[10]", "mem_wstrb[11]", "mem_wstrb[12]", "mem_wstrb[13]", "mem_wstrb[14]", "mem_wstrb[15]"]
reason = "every write covers all 16 bytes of its beat"

[[allow]]
what = "unread_input"
names = ["mem_bid[3]", "mem_rid[2]", "mem_rid[3]"]
reason = "the top sets these ID bits itself, so the answer's copy of them carries nothing"

[[allow]]
what = "unread_input"
names = ["mem_bresp[0]", "mem_bresp[1]", "mem_rresp[0]", "mem_rresp[1]"]
reason = "the interface note leaves memory responses unchecked and uses read data as returned"
