set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc port_bits {pattern} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc bank_pins {pattern} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster l2c_bank] getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

# SPINE
# The spine's height comes from the wires that cross its centre: every core's request bus and every bank's
# response lane, plus the memory, mode, acknowledge and flush wires of the two banks on the far side of the
# memory logic at the centre. The mode table SRAM blocks the lower layer over its own height.
lassign [master_size l2c_bank] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] mode_width mode_height
set request_wires [expr {[port_bits core0_req_*] * 4}]
set response_wires [expr {[bank_pins rsp_*] * 4}]
set far_bank_wires [expr {([bank_pins rd_*] + [bank_pins wb_*] + [bank_pins mode_*] + [bank_pins ack_*] + [bank_pins flush_*]) * 2}]
set spine_wires [expr {$request_wires + $response_wires + $far_bank_wires}]
set tracks_per_um [expr {[llength $spine_layers] * $spine_track_use / $spine_pitch}]
set spine_height [expr {($spine_wires + $mode_height * $spine_track_use / $spine_pitch) / $tracks_per_um}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]

# OUTLINE
# The height is two bank rows and the spine; the 3:2 outline then sets the width, and the stem takes what the
# southern banks leave.
set margin_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set height [expr {ceil((2 * $bank_height + $spine_height) / $row_height) * $row_height + 2 * $margin_y}]
set width [expr {ceil($height * $aspect_ratio / $site_width) * $site_width}]
set stem_width [expr {$width - 2 * $margin_x - 2 * $bank_width}]
# The banks stand at the core's edge, so the margin to the die holds no rows.
set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $kit_site
source flow/lib/tracks.tcl
set outline [open $out/reports/outline.txt w]
puts $outline "spine_wires $spine_wires"
puts $outline "spine_request_wires $request_wires"
puts $outline "spine_response_wires $response_wires"
puts $outline "spine_far_bank_wires $far_bank_wires"
puts $outline "spine_height_um $spine_height"
puts $outline "stem_width_um $stem_width"
puts $outline "width_um $width"
puts $outline "height_um $height"
close $outline

# BANKS
# Every bank's port edge faces the spine. The northern pair stands either side of a plain channel at the
# centre, and the southern pair at the die's corners, either side of the stem.
set banks [instances_of l2c_bank]
if {[llength $banks] != 4} {
  error "expected four banks, found: $banks"
}
lassign $banks bank0 bank1 bank2 bank3
set centre_x [expr {$width / 2}]
set north_y [expr {$height - $margin_y - $bank_height}]
set spine_bottom [expr {$margin_y + $bank_height}]
place_macro -macro_name $bank0 -location [list [expr {$centre_x - $bank_channel / 2 - $bank_width}] $north_y] -orientation R0
place_macro -macro_name $bank1 -location [list [expr {$centre_x + $bank_channel / 2}] $north_y] -orientation MY
place_macro -macro_name $bank2 -location [list $margin_x $margin_y] -orientation MX
place_macro -macro_name $bank3 -location [list [expr {$width - $margin_x - $bank_width}] $margin_y] -orientation R180

# MODE TABLE
# Near the spine's north edge, with its pins facing south into the spine, and just west of the stem's head.
# At the centre it stood across the path from the northern banks to the stem and blocked Metal1 to Metal4
# there, which left 4,500 overflows along its sides at global route. The channel above it carries the wires
# to the northern bank pins over it.
set mode_macros [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $mode_macros] != 1} {
  error "expected one mode table macro, found: $mode_macros"
}
set stem_west [expr {$margin_x + $bank_width}]
set mode_x [expr {round(($stem_west - $mode_stem_gap - $mode_width) / $site_width) * $site_width}]
set mode_y [expr {floor(($north_y - $mode_channel - $mode_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $mode_macros 0] -location [list $mode_x $mode_y] -orientation R0

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
create_blockage -region [list [expr {$centre_x - $bank_channel / 2}] $north_y [expr {$centre_x + $bank_channel / 2}] $height]
# Nothing stands on the stem's axis, where the clock trunk runs up to the spine.
create_blockage -region [list [expr {$centre_x - $trunk_keepout / 2}] 0 [expr {$centre_x + $trunk_keepout / 2}] $spine_bottom]

source flow/$block/pins.tcl
