source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MBE_STAGE).odb 3_place.sdc
estimate_parasitics -placement
source $::env(MBE_FLOW)/trees.tcl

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

report_trees

# congestion from a trial global route, which is not kept; its messages go
# to the log, from which the make rule takes the overflow
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

close $report
