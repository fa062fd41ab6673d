read_slang --top register_crossing --empty-blackboxes --ignore-timing -I rtl rtl/l2c_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/csr.sv rtl/reg_port.sv rtl/l2c.sv stubs.sv register_crossing.sv
hierarchy -top register_crossing

# The stubbed blocks' outputs are free at every step.
cutpoint -blackbox
hierarchy -top register_crossing -purge_lib
opt_clean

# The harness runs on the formal step itself.
formalff -clk2ff w:formal_clock %co:+[CLK]

# Enables and synchronous resets go back into each flop's D logic, so that the late sampling that follows the
# model covers them too.
dffunmap
clk2fflogic
opt_clean
write_rtlil clocked.il
