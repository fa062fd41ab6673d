# SYNTHESIS
set top l2c_bank
set rtl_files [lsort [glob rtl/lib/*.sv rtl/bank/*.sv]]
set hard_blocks {}
set hard_block_parameters {}
set clock_period_ns 10.0
set block_lefs {}
set block_libs {slow {} typical {} fast {}}

# FLOORPLAN
set aspect_ratio 2.0
set utilization 0.52
# Placement repair adds about 3% to the synthesized area with scan, and the clock tree and about 1,000 hold cells about 8% more.
set area_growth 1.12
set macro_halo 10.0
# The data macro that holds bits [63:0], placed on the west.
set data_low_pattern *data_low*
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set signal_layers Metal2-Metal5

# SCAN
set scan_chains {clk_core {0 1 2 3}}

# PLACEMENT
set place_density 0.62
# Clock tree and hold cells still to come after placement, for the utilization check.
set post_place_growth 1.08
