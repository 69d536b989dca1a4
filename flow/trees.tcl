proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# depth of a buffer tree and the worst slack through it
proc tree_of {net} {
  set depth 0
  set sinks 0
  set frontier [list $net]
  set level 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          incr sinks
          set depth [expr {max($depth, $level)}]
        }
      }
      incr sinks [llength [$net getBTerms]]
    }
    set frontier $next
    incr level
  }
  list $depth $sinks
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getName] }
  }
  return ""
}

# a signal's nets by name, one per driving register or gate
proc nets_named {pattern} {
  set found {}
  foreach net [$::block getNets] {
    if {[string match $pattern [$net getName]] && [driver_pin $net] ne ""} { lappend found $net }
  }
  return $found
}

# The hold enable has no net of its own name once synthesized. Its roots are
# the first nets that all of its source registers reach through logic alone.
proc source_net {pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
  }
  return $nets
}

proc hold_roots {sources} {
  set reach [dict create]
  set bit 0
  foreach net $sources {
    set frontier [list $net]
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        set name [$net getName]
        if {[dict exists $reach $name] && ([dict get $reach $name] >> $bit) & 1} continue
        dict set reach $name [expr {([dict exists $reach $name] ? [dict get $reach $name] : 0) | (1 << $bit)}]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} continue
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      set frontier $next
    }
    incr bit
  }
  set all [expr {(1 << $bit) - 1}]
  set roots {}
  dict for {name mask} $reach {
    if {$mask != $all} continue
    set net [$::block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq "" || [is_repeater [$driver getInst]]} continue
    set earlier 0
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [[$iterm getNet] getName]
        if {[dict exists $reach $input] && [dict get $reach $input] == $all} { set earlier 1 }
      }
    }
    if {!$earlier} { lappend roots $net }
  }
  return $roots
}

proc report_trees {} {
  say "hold enable and broadcast trees (depth counts buffer and inverter levels)"
  set hold_sources {}
  foreach pattern $::env(MBE_HOLD_SOURCES) {
    set found [source_net $pattern]
    if {![llength $found]} { say "  hold source $pattern: no register" }
    lappend hold_sources {*}$found
  }
  set roots [hold_roots $hold_sources]
  if {![llength $roots]} { say "  pipe_hold: no net is reached by all [llength $hold_sources] source registers" }
  foreach net $roots {
    lassign [tree_of $net] depth sinks
    set driver [driver_pin $net]
    say [format "  pipe_hold (u_stall) %-12s from %d registers, depth %d, %4d sinks, driver %s, worst setup slack %.3f ns" \
      [$net getName] [llength $hold_sources] $depth $sinks $driver [get_property [get_pins $driver] slack_max]]
  }
  foreach {label pattern} $::env(MBE_BROADCAST_NETS) {
    set worst ""
    set deepest 0
    set count 0
    set widest 0
    foreach net [nets_named $pattern] {
      lassign [tree_of $net] depth sinks
      set slack [get_property [get_pins [driver_pin $net]] slack_max]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      set deepest [expr {max($deepest, $depth)}]
      set widest [expr {max($widest, $sinks)}]
      incr count
    }
    if {$count == 0} {
      say "  $label: no net matches $pattern"
    } else {
      say [format "  %-20s %4d nets, deepest tree %d, most sinks %d, worst setup slack %.3f ns" $label $count $deepest \
        $widest $worst]
    }
  }

  # scan enable
  set scan_enable [[$::block findBTerm scan_en] getNet]
  lassign [tree_of $scan_enable] depth sinks
  say "scan_en tree depth $depth, $sinks sinks"
}
