source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MBE_STAGE).odb $::env(MBE_STAGE_SDC)
set_propagated_clock [all_clocks]
switch $::env(MBE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
}
source $::env(MBE_FLOW)/trees.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(MBE_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

say "stage $::env(MBE_STAGE), parasitics from $::env(MBE_PARASITICS)"

# cells and area, fillers and decap apart
set counts [dict create logic 0 repeaters 0 flops 0 clock_gates 0 diodes 0 fillers 0 decap 0]
set areas [dict create cells 0.0 macros 0.0 fillers 0.0 decap 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match sg13g2_fill_* $name]} {
    dict incr counts fillers
    dict set areas fillers [expr {[dict get $areas fillers] + $area}]
    continue
  }
  if {[string match sg13g2_decap_* $name]} {
    dict incr counts decap
    dict set areas decap [expr {[dict get $areas decap] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match sg13g2_sdf* $name]} {
    dict incr counts flops
  } elseif {[string match sg13g2_slgcp* $name]} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_antenna* $name]} {
    dict incr counts diodes
  } elseif {[is_repeater $inst]} {
    dict incr counts repeaters
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts fillers] - [dict get $counts decap]}]
say [format "cells %d (logic %d, buffers and inverters %d, scan flops %d, clock gates %d, antenna diodes %d), area %.0f um2" \
  $cells [dict get $counts logic] [dict get $counts repeaters] [dict get $counts flops] \
  [dict get $counts clock_gates] [dict get $counts diodes] [dict get $areas cells]]
say [format "fillers %d, %.0f um2; decap %d, %.0f um2; macros %.0f um2; core %.0f um2; utilization %.1f %%" \
  [dict get $counts fillers] [dict get $areas fillers] [dict get $counts decap] [dict get $areas decap] \
  [dict get $areas macros] $core_area \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
set repair 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match rebuffer* $name]} { incr repair }
  if {[string match hold* $name]} { incr hold_buffers }
}
say "rebuffer cells $repair, hold buffers $hold_buffers"

# rebuffer chains: runs of repair buffers each driven by the last
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { return [$other getInst] }
    }
  }
  return ""
}
set lengths {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set length 1
  set driver [input_driver $inst]
  while {$driver ne "" && [string match rebuffer* [$driver getName]] && $length < 1000} {
    incr length
    set driver [input_driver $driver]
  }
  lappend lengths $length
}
set long [llength [lmap length $lengths { if {$length >= 4} { set length } else continue }]]
say "rebuffer chains: longest [tcl::mathfunc::max 0 {*}$lengths] in series, $long cells at depth 4 or more"

# worst and total slack by corner, from the failing ends
proc ends {scene side} {
  set text [captured "report_checks -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end"]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  list $worst $total $failing
}
foreach {scene side label} {slow max setup fast max setup slow min hold fast min hold} {
  lassign [ends $scene $side] worst total failing
  say [format "%-5s %s: worst slack %.3f ns, total negative slack %.3f ns, %d failing ends" $label $scene $worst $total $failing]
}
say "setup, slow corner, by group\n[captured {report_checks -scenes slow -path_delay max -format slack_only}]"
say "hold, fast corner, by group\n[captured {report_checks -scenes fast -path_delay min -format slack_only}]"
say "hold, slow corner, by group\n[captured {report_checks -scenes slow -path_delay min -format slack_only}]"
say "worst setup endpoints, slow corner"
say [captured {report_checks -scenes slow -path_delay max -group_path_count 10 -format end}]
say "worst hold endpoints, fast corner"
say [captured {report_checks -scenes fast -path_delay min -group_path_count 10 -format end}]
say "worst hold endpoints, slow corner"
say [captured {report_checks -scenes slow -path_delay min -group_path_count 10 -format end}]

# Register clock arrivals, midway between early and late, without the SRAMs
# and clock gates, which hang earlier on purpose.
proc register_arrivals {clock scene} {
  set values {}
  set ::early_registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
      lappend ::early_registers [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  return $values
}
say "clock arrival at the registers (insertion delay), SRAMs and clock gates apart"
foreach clock {clk ctl_clk} {
  foreach scene {slow fast} {
    set values [register_arrivals $clock $scene]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "  %-7s %-4s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $scene \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    foreach entry [lrange [lsort -real -index 0 $::early_registers] 0 4] {
      say [format "          earliest %.3f ns %s" {*}$entry]
    }
  }
}
foreach scene {slow fast} {
  say "report_clock_skew, $scene corner (SRAMs and clock gates included)"
  say [captured "report_clock_skew -scenes $scene"]
}

# SRAM clock pins against the registers
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach scene {slow fast} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $name/A_CLK]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    dict set sram_clock $name $scene $late
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set pin [$iterm getMTerm]
    if {[string match A_BIST* [$pin getName]] || [$pin getName] in {A_CLK A_DLY}} continue
    lappend sram_inputs [string map {\\ ""} "$name/[$pin getName]"]
  }
}
say "SRAM clock pins (late arrival, ns)"
dict for {name scenes} $sram_clock {
  say [format "  %-60s slow %.3f fast %.3f" $name [dict get $scenes slow] [dict get $scenes fast]]
}

# hold at every SRAM input, by corner
set table [open $::env(MBE_SRAM_HOLD) w]
puts $table "pin\thold_slack_slow_ns\thold_slack_fast_ns"
set ::sram_pins [get_pins $sram_inputs]
foreach scene {slow fast} {
  set text [captured "report_checks -scenes $scene -path_delay min -to \$::sram_pins -group_path_count 100000 -endpoint_path_count 1 -format end"]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(RM_\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set hold $pin $scene $slack
    }
  }
}
set summary [dict create]
foreach pin $sram_inputs {
  set row $pin
  foreach scene {slow fast} {
    if {[dict exists $hold $pin $scene]} {
      set slack [dict get $hold $pin $scene]
    } else {
      set slack untimed
    }
    append row "\t$slack"
    set sram [lindex [split $pin /] 0]
    dict lappend summary $sram,$scene $slack
  }
  puts $table $row
}
close $table
say "hold at the SRAM inputs ([llength $sram_inputs] pins that no tie cell holds; per pin in [file tail $::env(MBE_SRAM_HOLD)])"
dict for {key slacks} $summary {
  lassign [split $key ,] sram scene
  set timed [lsearch -all -inline -not $slacks untimed]
  set failing [llength [lmap slack $timed { if {$slack < 0} { set slack } else continue }]]
  say [format "  %-60s %-4s %3d pins, %d untimed, worst %.3f ns, %d failing" $sram $scene [llength $slacks] \
    [expr {[llength $slacks] - [llength $timed]}] [tcl::mathfunc::min {*}$timed 1e9] $failing]
}

# each clock gate drives its own tree, within the fanout limit
set gates 0
set bare {}
set wide {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  set loads 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[is_repeater [$iterm getInst]]} { set buffered 1 }
  }
  if {!$buffered} { lappend bare "[$inst getName] ($loads)" }
  if {$loads > 8} { lappend wide "[$inst getName] ($loads)" }
}
say "clock gates $gates: [expr {$gates - [llength $bare]}] drive a buffer tree, [llength $bare] drive their registers directly, [llength $wide] over 8 loads"
foreach item [lrange $bare 0 19] { say "  direct: $item" }
foreach item $wide { say "  over 8: $item" }

report_trees

# antennas on the routes
if {$::env(MBE_PARASITICS) ne "placement"} {
  say "antennas: [check_antennas] nets over the rule"
}

close $report
