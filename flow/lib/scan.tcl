proc scan_flops {clock} {
  set found {}
  foreach register [all_registers -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Upward through the west half of a stripe and back down through its east half, in bands of 40 um.
proc stripe_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {40 * $dbu}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach item $part {
      lassign [location [lindex $item 0]] x y
      set row [expr {$y / $band}]
      set across [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list [lindex $item 0] $row $across]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 -[expr {$direction eq "up" ? "increasing" : "decreasing"}] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# A synchronizer's first stage goes right before its own second stage, so that no chain ends on it and it feeds
# nothing but that stage.
proc keep_synchronizers_together {order} {
  set names [lmap inst $order {$inst getName}]
  foreach inst $order {
    set name [$inst getName]
    if {![string match *stage1* $name]} continue
    set partner [string map {stage1 stage2} $name]
    if {[lsearch -exact $names $partner] < 0} {
      error "synchronizer first stage $name has no second stage in its chain"
    }
    set names [lsearch -all -inline -not -exact $names $name]
    set names [linsert $names [lsearch -exact $names $partner] $name]
  }
  set block [ord::get_db_block]
  return [lmap name $names {$block findInst $name}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Each clock has its own chains (a dict from the clock to the chain indices, which are also the scan_in and
# scan_out bits), cut into stripes across the placed flops.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set stitched 0
  set lines {}
  dict for {clock indices} $chains {
    set flops [scan_flops $clock]
    if {[llength $flops] < [llength $indices]} {
      error "clock $clock has [llength $flops] scan flops for [llength $indices] chains"
    }
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
    set count [llength $indices]
    set position 0
    foreach index $indices {
      set first [expr {[llength $by_x] * $position / $count}]
      incr position
      set last [expr {[llength $by_x] * $position / $count - 1}]
      set stripe [lmap item [lrange $by_x $first $last] {lindex $item 0}]
      set order [keep_synchronizers_together [stripe_order $stripe]]

      set previous [port_net "scan_in\[$index\]"]
      foreach inst $order {
        connect_pin $inst SCE $enable
        connect_pin $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          error "scan flop [$inst getName] drives nothing"
        }
      }
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      $scan_out disconnect
      $scan_out connect $previous
      incr stitched [llength $order]
      lappend lines "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    }
  }

  set total 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  if {$stitched != $total} {
    error "stitched $stitched of $total scan flops: some are on no listed clock"
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
}
