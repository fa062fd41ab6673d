source flow/lib/common.tcl
open_stage $out/5_route.odb {slow fast} 1

# FILL
# Plain fill cells only, since the kit's decap cells break its Metal1 spacing rule.
filler_placement $kit_fill_cells
check_placement -verbose
global_connect

# VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $kit_fill_cells $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells $kit_fill_cells $out/6_final.power.v

# REPORTS
extract_stage 6_final
# The router's count comes from its own stage, since this session did not route.
set routed [open $out/reports/5_route.summary]
set extra {}
foreach line [split [read $routed] \n] {
  if {[lindex $line 0] eq "router_violations"} {
    set extra $line
  }
}
close $routed
report_stage 6_final $extra
