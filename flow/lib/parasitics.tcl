# WIRE ESTIMATES
# The platform's layer values, which agree with its extraction rules. The technology LEF's give about half the
# capacitance, so timing repair sized for them fell short by several nanoseconds once the routes were extracted.
source $::kit_wire_rc
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
