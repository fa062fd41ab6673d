# WIRE ESTIMATES
# The platform's layer values, which agree with its extraction rules on Metal2 and Metal3 only.
source $::kit_wire_rc

# Metal4, Metal5 and TopMetal1 capacitance as fitted to the extraction of the routed bank and top, about
# 34,000 signal nets and 1,235 clock nets. The platform's Metal5 value is less than half of the signal fit,
# so long upper-layer routes passed repair at global route and broke the slew limit once extracted. Clock
# nets carry the trunk rule's double spacing and extract lower. The vias take the technology LEF's resistance.
proc upper_layer_rc {kind} {
  set capacitance [dict get {signal {Metal4 1.83E-04 Metal5 2.14E-04} clock {Metal4 1.50E-04 Metal5 1.30E-04}} $kind]
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [dict get $capacitance Metal4]
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [dict get $capacitance Metal5]
}
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.56E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 4.0E-3

upper_layer_rc clock
set_wire_rc -clock -layers {Metal4 Metal5}
upper_layer_rc signal
set_wire_rc -signal -layers {Metal2 Metal3}
