# Setup repair can string dozens of single-load rebuffer cells in series on a path it then fails to mend,
# which adds nanoseconds. Every run of more than three such cells is taken out again after each repair.
proc remove_rebuffer_chains {{longest 3}} {
  set block [ord::get_db_block]
  set next {}
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {first following} $next {
    if {[dict exists $fed $first]} continue
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] > $longest} {
      lappend names {*}$chain
    }
  }
  # An empty list would make remove_buffers strip every buffer, the clock tree included.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "rebuffer chain cells removed: [llength $names]"
  return [llength $names]
}
