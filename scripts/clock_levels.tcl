# Levels of the clk tree from the port: for each net of the tree its level,
# its class (ungated trunk, gated intermediate, leaf) and the driver's cell,
# with the worst slew at its loads. Run at the slow corner.
source [file join [file dirname [info script]] layout_session.tcl]

proc is_clock_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set port [$block findBTerm clk]
if {$port eq "NULL"} { fail "no port clk" }

# walk the tree level by level; a net is gated once a clock gate lies above it
set rows {}
set frontier [list [list [$port getNet] 0 0 port]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level gated driver_cell
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        incr buffers
        set out [output_of $inst]
        if {$out ne ""} { lappend next [list [$out getNet] [expr {$level + 1}] $gated [[$inst getMaster] getName]] }
      } elseif {[is_clock_gate $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
        set out [output_of $inst]
        if {$out ne ""} { lappend next [list [$out getNet] [expr {$level + 1}] 1 [[$inst getMaster] getName]] }
      } else {
        incr sinks
      }
    }
    if {$driver_cell eq "sg13g2_slgcp_1"} {
      set class gate
    } elseif {$sinks && !$buffers} {
      set class [expr {$gated ? "gated leaf" : "ungated leaf"}]
    } else {
      set class [expr {$gated ? "gated intermediate" : "ungated trunk"}]
    }
    lappend rows [list $level $class $driver_cell [expr {$buffers + $sinks}] [worst_load_slew $net] [$net getName]]
  }
  set frontier $next
}

foreach row $rows {
  lassign $row level class cell fanout slew name
  puts [format "NET %2d %-20s %-16s %3d %6.3f %s" $level $class $cell $fanout $slew $name]
}

# summary by class and cell
set summary [dict create]
foreach row $rows {
  lassign $row level class cell fanout slew
  set key "$class|$cell"
  if {![dict exists $summary $key]} { dict set summary $key [list 0 0.0 0] }
  lassign [dict get $summary $key] count worst deepest
  dict set summary $key [list [incr count] [expr {max($worst, $slew)}] [expr {max($deepest, $level)}]]
}
foreach key [lsort [dict keys $summary]] {
  lassign [split $key |] class cell
  lassign [dict get $summary $key] count worst deepest
  puts [format "LEVELS %-20s %-16s %5d nets, worst load slew %.3f ns, deepest level %d" $class $cell $count $worst $deepest]
}
