# SYNTHESIS
set top l2c
set rtl_files [lsort [glob rtl/lib/*.sv rtl/bank/*.sv rtl/top/*.sv]]
# The banks are hardened on their own and enter the top as blocks, with their default parameters.
set hard_blocks {l2c_bank}
set hard_block_parameters {WB_ENTRIES}
set clock_period_ns 10.0
set block_lefs {build/l2c_bank/views/l2c_bank.lef}
set block_libs {
  slow build/l2c_bank/views/l2c_bank_slow.lib
  typical build/l2c_bank/views/l2c_bank_typical.lib
  fast build/l2c_bank/views/l2c_bank_fast.lib
}

# FLOORPLAN
set aspect_ratio 1.5
set edge_margin 20.0
set bank_channel 40.0
set macro_halo 10.0
# Between the mode table and the northern banks, for the wires to the 308 bank pins above it.
set mode_channel 80.0
# Between the mode table's east edge and the line of the stem's west edge.
set mode_stem_gap 20.0
# Horizontal signal layers across the spine, and the share of their tracks left after the grid and the router's adjustments.
set spine_layers {Metal3 Metal5}
set spine_track_use 0.5
set spine_pitch 0.42
set trunk_keepout 10.0
set west_pin_layers {Metal3 Metal5}
set south_pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set signal_layers Metal2-TopMetal1

# SCAN
set scan_chains {clk_core {0 1 2} clk_reg {3}}

# PLACEMENT
# The top's logic spreads along the spine at this density, which halved the first global route's overflow
# against 0.55.
set place_density 0.35

# CLOCK TREE
set trunk_layer_range Metal4-Metal5
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# The trial route of the tree stage is left out, since at the top it ran over half an hour.
set clock_trial_route 0
# Without the trial route the drivers are judged on placement parasitics. At 0.30 ns none was upsized, and a
# fifth-level buffer at 0.25 ns there broke the clock slew limit at typical once routed (run 32).
set clock_driver_slew 0.20
# Rounds of regrouping the flops of each tree among its leaf buffers, for the gated trees whose registers lie
# far apart along the spine.
set cts_leaf_rounds 8
set macro_clock_buffer sg13g2_buf_4
set macro_clock_levels 2
set block_clock clk_core
set block_clock_pin clk_core
set block_clock_buffer sg13g2_buf_16
set block_clock_step 700

# TIMING REPAIR
# Sign-off spreads the extracted capacitance by 12% at the slow and fast corners, which the flow's own
# extraction leaves out, so repair at global route keeps margins for it.
set setup_margin 0.2
set hold_margin 0.08
# The bank's routed nets of run 26 came out up to 25% over their global-route slew and capacitance.
set route_design_margin 25
set max_utilization 95
set hold_buffer_percent 40

# ROUTING
# Metal2 and Metal3 keep more of their tracks than in the bank, since the spine's long wires need them.
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Run 29's route kept 20 overflows after ten rerouting rounds, and the same placement cleared them after 15.
# Any that stay are left to the detailed router.
set route_iterations 50
set route_allow_congestion 1
# The top is repaired once before global routing and once more on the global routes, whose detours left long
# unbuffered wires and hold misses that placement estimates do not show. Antennas are repaired on the global
# routes once they have no overflow, since the antenna repair's own route stops on any (GRT-0232).
set repair_before_route 1
set repair_rounds 1
set antenna_iterations 5
# The banks' abstracts carry no antenna values, so their pins get diodes before global routing.
set antenna_block_inputs 1
# Rounds of antenna repair and rerouting after the detailed route.
set route_antenna_rounds 3
