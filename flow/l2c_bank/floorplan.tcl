# OUTLINE
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$macro_area + $cell_area * $area_growth / $utilization}]
set site_width 0.48
set row_height 3.78
# The height is rounded to the nearest row, since a row more would put the die over its area goal.
set height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set width [expr {ceil($height * $aspect_ratio / $site_width) * $site_width}]

# The two data macros side by side set the narrowest outline.
set data_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set floor_width [expr {2 * $data_width + 2 * $site_width}]
if {$width < $floor_width} {
  set height [expr {ceil($floor_width / $aspect_ratio / $row_height) * $row_height}]
  set width [expr {ceil($height * $aspect_ratio / $site_width) * $site_width}]
}
# The core stands inside the outline, since the outer rails and the TopMetal1 pins would otherwise stick out
# of the bank by up to 0.63 um. Rows start on a multiple of their height, so the south inset is a whole row.
set inset_x [expr {2 * $site_width}]
set inset_y $row_height
set inset_top 0.84
set die_width [expr {$width + 2 * $inset_x}]
set die_height [expr {$height + $inset_y + $inset_top}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$inset_x + $width}] [expr {$inset_y + $height}]] -site $kit_site
source flow/lib/tracks.tcl
set outline [open $out/reports/outline.txt w]
puts $outline "cell_area_um2 [format %.0f $cell_area]"
puts $outline "macro_area_um2 [format %.0f $macro_area]"
puts $outline "width_um $die_width"
puts $outline "height_um $die_height"
close $outline

# DATA MACROS
# Both sit flush with the north edge, pins facing south, and the macro holding bits [63:0] is on the west.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $data_macros] != 2} {
  error "expected two data macros, found: $data_macros"
}
set data_low [lsearch -inline -all -glob $data_macros $data_low_pattern]
if {[llength $data_low] != 1} {
  error "no single data macro matches $data_low_pattern: $data_macros"
}
set data_high [lsearch -inline -not -exact $data_macros $data_low]
set data_y [expr {$inset_y + $height - $data_height}]
place_macro -macro_name $data_low -location [list $inset_x $data_y] -orientation R0
set data_high_x [expr {$inset_x + floor(($width - $data_width) / $site_width) * $site_width - $site_width}]
place_macro -macro_name $data_high -location [list $data_high_x $data_y] -orientation R0

# TAG MACRO
# Mirrored so that its pins face the data macros' pins across a band that holds the compare and capture logic.
set tag_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_macros [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $tag_macros] != 1} {
  error "expected one tag macro, found: $tag_macros"
}
set tag_x [expr {$inset_x + round(($width - $tag_width) / 2 / $site_width) * $site_width}]
set tag_y [expr {$inset_y + round(($data_y - $inset_y - $pin_band - $tag_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $tag_macros 0] -location [list $tag_x $tag_y] -orientation MX

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# The narrow gap between the data macros takes no cells. Its rows go too, since no TopMetal1 strap
# crosses it and their rails would have no via stack.
set gap_low [expr {round(($inset_x + $data_width) * $dbu)}]
set gap_high [expr {round($data_high_x * $dbu)}]
set gap_bottom [expr {round($data_y * $dbu)}]
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $gap_high && [$box xMax] > $gap_low && [$box yMax] > $gap_bottom} {
    odb::dbRow_destroy $row
  }
}

source flow/$block/pins.tcl
