# The drivers of the ungated trunk of a clock are sized up until none of
# its nets is slower at its loads than the slowest leaf net, or the driver
# is the largest buffer. The tree builder sizes the leaves for their slew
# aim but left long trunk nets across the die slow, which costs
# short-circuit current in every cell that they drive. A repeater on a slow
# trunk net was tried and left out, because it delays one branch of the
# tree against the others.

proc trunk_is_repeater {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc trunk_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# nets of the tree in level order, each with its driver and whether it is
# part of the ungated trunk (drives further buffers, with no gate above)
proc trunk_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set buffers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![trunk_is_repeater $inst]} continue
        set out [trunk_output $inst]
        if {$out eq ""} continue
        incr buffers
        lappend next [$out getNet]
      }
      lappend found [list $net [expr {$buffers > 0}]]
    }
    set frontier $next
  }
  return $found
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc size_clock_trunk {port} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  estimate_parasitics -placement

  set nets [trunk_tree_nets $port]
  set bound 0.0
  foreach entry $nets {
    lassign $entry net trunk
    if {!$trunk} { set bound [expr {max($bound, [trunk_load_slew $net])}] }
  }
  utl::info FLW 950 [format "%s: slowest leaf net %.3f ns at its loads, the bound for the trunk" $port $bound]

  set resized 0
  foreach entry $nets {
    lassign $entry net trunk
    if {!$trunk} continue
    set driver [trunk_driver $net]
    if {$driver eq "" || ![trunk_is_repeater $driver]} continue
    set slew [trunk_load_slew $net]

    while {$slew > $bound} {
      set index [lsearch $sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} break
      replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$index + 1}]]
      incr resized
      set slew [trunk_load_slew $net]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  set worst 0.0
  foreach entry [trunk_tree_nets $port] {
    lassign $entry net trunk
    if {$trunk} { set worst [expr {max($worst, [trunk_load_slew $net])}] }
  }
  utl::info FLW 952 [format "%s: %d trunk drivers resized, slowest trunk net %.3f ns against leaves %.3f ns" \
    $port $resized $worst $bound]
}
