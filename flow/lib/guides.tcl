# Connected groups among a net's guides, where guides on one layer or on neighbouring layers that overlap are
# joined.
proc guide_parts {guides} {
  set count [llength $guides]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $guides $i] layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $guides $j] other u0 v0 u1 v1
      if {abs($layer - $other) > 1 || $x0 >= $u1 || $u0 >= $x1 || $y0 >= $v1 || $v0 >= $y1} continue
      set a $i
      while {[lindex $parent $a] != $a} {
        set a [lindex $parent $a]
      }
      set b $j
      while {[lindex $parent $b] != $b} {
        set b [lindex $parent $b]
      }
      lset parent $a $b
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {[lindex $parent $a] != $a} {
      set a [lindex $parent $a]
    }
    dict set roots $a 1
  }
  return [dict size $roots]
}

# The global router leaves some trunk nets on Metal2 or Metal3 in crowded tiles although the clock layers are
# set, and the detailed router keeps to a guide's layer. Each such guide longer than a pin's own gcell is
# moved up to the trunk layer of its direction. A Metal3 guide gets a Metal4 guide over the same gcells as well,
# so that the lifted piece still joins the branches along it, and the gcells where pins reach it keep their
# piece on the old layer. A guide above the clock layers, which the top's signal range reaches, moves down
# whole to the clock layer of its direction. A net whose guides would fall apart keeps its own.
proc lift_trunk_guides {names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set above {Metal2 Metal4 Metal3 Metal5}
  set lower {TopMetal1 Metal4 TopMetal2 Metal5}
  set joint [$tech findLayer Metal4]
  set lifted 0
  set nets 0
  set kept 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue

    # PLAN
    set before {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend before [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set after {}
    set changes {}
    set lowerings {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set shape [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set size [expr {min([$box dx], [$box dy])}]
      set length [expr {max([$box dx], [$box dy])}]
      set via [$guide getViaLayer]
      set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
      if {[dict exists $lower [$layer getName]] || [dict exists $lower $via_name]} {
        set target_name [expr {[dict exists $lower [$layer getName]] ? [dict get $lower [$layer getName]] : [$layer getName]}]
        set target [$tech findLayer $target_name]
        set target_via [expr {[dict exists $lower $via_name] ? [$tech findLayer [dict get $lower $via_name]] : $via}]
        lassign $shape level x0 y0 x1 y1
        lappend after [list [$target getRoutingLevel] $x0 $y0 $x1 $y1]
        lappend lowerings [list $guide $target $target_via [list $x0 $y0 $x1 $y1] [$guide isCongested]]
        continue
      }
      if {![dict exists $above [$layer getName]] || $length <= 1.5 * $size} {
        lappend after $shape
        continue
      }
      lassign $shape level x0 y0 x1 y1
      set target [$tech findLayer [dict get $above [$layer getName]]]
      lappend after [list [$target getRoutingLevel] $x0 $y0 $x1 $y1]
      if {$target ne $joint} {
        lappend after [list [$joint getRoutingLevel] $x0 $y0 $x1 $y1]
      }

      # The gcells where lower guides reach this one keep their piece on the old layer.
      set pieces {}
      foreach other $before {
        lassign $other below u0 v0 u1 v1
        if {$below >= $level} continue
        set a0 [expr {max($x0, $u0)}]
        set b0 [expr {max($y0, $v0)}]
        set a1 [expr {min($x1, $u1)}]
        set b1 [expr {min($y1, $v1)}]
        if {$a0 < $a1 && $b0 < $b1} {
          lappend pieces [list $a0 $b0 $a1 $b1]
          lappend after [list $level $a0 $b0 $a1 $b1]
        }
      }
      lappend changes [list $guide $target [list $x0 $y0 $x1 $y1] $pieces [$guide isCongested]]
    }
    if {![llength $changes] && ![llength $lowerings]} continue
    # The router refuses a guide outside its layers, so a net with a guide above them is changed in any case.
    if {![llength $lowerings] && [guide_parts $after] > [guide_parts $before]} {
      incr kept
      continue
    }

    # LIFT
    foreach change $changes {
      lassign $change guide target box pieces congested
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $target $target [odb::new_Rect {*}$box] $congested
      if {$target ne $joint} {
        odb::dbGuide_create $net $joint $target [odb::new_Rect {*}$box] $congested
      }
      foreach piece $pieces {
        odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$piece] $congested
      }
      incr lifted
    }
    foreach lowering $lowerings {
      lassign $lowering guide target target_via box congested
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $target $target_via [odb::new_Rect {*}$box] $congested
      incr lifted
    }
    incr nets
  }
  return [list $nets $lifted $kept]
}
