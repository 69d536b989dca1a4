# Leaf buffers of a clock sized for their load: each buffer that drives
# only clock sinks takes the smallest size whose slew at its sinks stays
# within the aim at the slow corner and whose sinks are clocked no more than
# a set delay later than before, so that the tree keeps its balance. The
# tree builder sizes the leaves for the libraries' pace, which left buf_8
# and buf_16 on eight flip-flops.

proc leaf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# buffers of the clock, gated branches included, that drive no buffer
# clock arrival at the first sink of a net, midway between early and late
# at the slow corner
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    with_output_to_variable text {report_arrival -scene slow -digits 4 [$iterm getName /]}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return 0.0
}

proc clock_leaf_buffers {port} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out [leaf_output $inst]
        if {$out eq ""} continue
        if {[regexp {^sg13g2_buf_} $master]} {
          set drives_buffer 0
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
              set drives_buffer 1
            }
          }
          if {!$drives_buffer} { lappend leaves $inst }
          lappend next [$out getNet]
        } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

proc size_clock_leaves {port aim later} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  estimate_parasitics -placement
  set changed 0
  set count 0
  foreach inst [clock_leaf_buffers $port] {
    if {[dont_touch_inst $inst]} continue
    incr count
    set net [[leaf_output $inst] getNet]
    set start [[$inst getMaster] getName]
    set chosen $start
    set before [leaf_arrival $net]
    foreach size $sizes {
      if {[lsearch $sizes $size] >= [lsearch $sizes $start]} break
      replace_cell [get_cells [$inst getName]] $size
      if {[leaf_slew $net] <= $aim && [leaf_arrival $net] <= $before + $later} {
        set chosen $size
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell [get_cells [$inst getName]] $chosen
    }
    if {$chosen ne $start} { incr changed }
  }
  utl::info FLW 953 [format "%s: %d of %d leaf buffers made smaller for a slew aim of %.3f ns, sinks at most %.3f ns later" \
    $port $changed $count $aim $later]
}

proc dont_touch_inst {inst} {
  $inst isDoNotTouch
}
