# WIRE ESTIMATES
# Per-layer values from the kit's technology LEF, with signals on the middle layers and the clock on the trunk layers.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
