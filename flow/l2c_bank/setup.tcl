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
# The routed cells of run 34 (416,359 um2) took 1.26 times its synthesized and scan-replaced area (330,460 um2).
# Repair on the fitted wire estimates and about 2,200 hold cells add more than the placement repair and the tree.
set area_growth 1.26
set macro_halo 10.0
# Between the tag and data pin rows. Wires from the compare and capture logic leave it sideways around the tag
# macro, so it is held a little above the planned 100 um.
set pin_band 112.0
# The data macro that holds bits [63:0], placed on the west.
set data_low_pattern *data_low*
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set signal_layers Metal2-Metal5

# SCAN
set scan_chains {clk_core {0 1 2 3}}

# PLACEMENT
set place_density 0.62
# Clock tree and hold cells still to come after placement, for the floorplan check. That check divides by the
# die less the macros, so the value is set where run 31's placed cells read the 50.4% that the routed bank holds.
set post_place_growth 1.165

# CLOCK TREE
set trunk_layer_range Metal4-Metal5
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set clock_trial_route 1
# The clock pins must stay within 150 ps at the typical corner, which a slew set mostly by the wire meets only
# below about 0.20 ns at the slow corner.
set clock_driver_slew 0.20
# Rounds of regrouping the flops of each tree among its leaf buffers after the tree is built.
set cts_leaf_rounds 8
set macro_clock_buffer sg13g2_buf_4
# The SRAMs hang three levels above the leaves, so that the DOUT capture flops are clocked after the SRAM and
# the SRAM inputs need fewer hold cells.
set macro_clock_levels 3

# TIMING REPAIR
# Sign-off spreads the extracted capacitance by 12% at the slow and fast corners, which the flow's own
# extraction leaves out, so repair at global route keeps margins for it.
set setup_margin 0.2
set hold_margin 0.06
# The routed nets of run 26 came out up to 25% over their global-route slew and capacitance.
set route_design_margin 25
# Hold is repaired from global route on, since the routed trunks move the gated trees' arrivals by up to 0.25 ns
# from the placement estimate and the hold cells that the tree stage adds are then partly in the wrong places.
set cts_hold_repair 0
set max_utilization 95
set hold_buffer_percent 40

# ROUTING
# Metal3 keeps a little more than the usual half, since the wires around the tag macro's corners crowd it.
set route_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route_iterations 100
set route_allow_congestion 0
set repair_before_route 0
set repair_rounds 3
set antenna_iterations 5
# The top's wires reach the input pins, so each gate behind one gets a diode before global routing.
set antenna_port_inputs 1
# Rounds of antenna repair and rerouting after the detailed route.
set route_antenna_rounds 3
