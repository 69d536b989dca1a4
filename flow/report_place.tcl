source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MBE_STAGE).odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(MBE_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# cells and area
set dbu [$block getDefUnits]
set counts [dict create logic 0 repeaters 0 flops 0 clock_gates 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    dict incr counts flops
  } elseif {[string match sg13g2_slgcp* $name]} {
    dict incr counts clock_gates
  } elseif {[is_repeater $inst]} {
    dict incr counts repeaters
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macros]}]
say "stage $::env(MBE_STAGE)"
say [format "cells %d (logic %d, buffers and inverters %d, scan flops %d, clock gates %d), area %.0f um2" \
  $cells [dict get $counts logic] [dict get $counts repeaters] [dict get $counts flops] \
  [dict get $counts clock_gates] $cell_area]
say [format "macros %d, %.0f um2; core %.0f um2; utilization %.1f %%" [dict get $counts macros] \
  $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# setup at the slow corner, hold at the fast one
set setup [captured {report_checks -scenes slow -path_delay max -format slack_only}]
set hold [captured {report_checks -scenes fast -path_delay min -format slack_only}]
say "setup, slow corner\n$setup"
say "hold, fast corner (ideal clocks)\n$hold"
say [format "worst setup slack %.3f ns, total negative setup slack %.2f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

say "worst setup endpoints, slow corner"
say [captured {report_checks -scenes slow -path_delay max -group_path_count 30 -format end}]
say "worst setup paths of each clock, slow corner"
foreach clock {clk ctl_clk} {
  say [captured "report_checks -scenes slow -path_delay max -path_group $clock -group_path_count 2 -fields {fanout capacitance slew} -digits 3"]
}
say "worst hold endpoints, fast corner (ideal clocks)"
say [captured {report_checks -scenes fast -path_delay min -path_group clk -group_path_count 10 -format end}]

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
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [tree_of $scan_enable] depth sinks
say "scan_en tree depth $depth, $sinks sinks"

# congestion from a trial global route, which is not kept; its messages go
# to the log, from which the make rule takes the overflow
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

close $report
