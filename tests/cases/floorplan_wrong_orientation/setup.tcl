# FLOORPLAN
set aspect_ratio 2.0
set utilization 0.0
set macro_halo 10.0
set data_low_pattern u_data0
set clock_pin_layer Metal4
set signal_layers Metal2-Metal5

# SCAN
set scan_chains {}

# PLACEMENT
set post_place_growth 1.0
