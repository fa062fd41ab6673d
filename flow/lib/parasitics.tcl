# WIRE ESTIMATES
# The platform's layer values, which agree with its extraction rules on Metal2 and Metal3 only.
source $::kit_wire_rc

# Metal4, Metal5 and TopMetal1 capacitance as fitted to the extraction of the routed bank and top over about
# 34,000 nets. The platform's Metal5 value is less than half of it, so long upper-layer routes passed repair
# at global route and broke the slew limit once extracted. The vias take the technology LEF's resistance.
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.83E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.14E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.56E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 4.0E-3

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
