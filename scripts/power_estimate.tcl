# Power of a layout at the typical corner with the workload's activity of a
# sign-off run, to judge a clock tree or register change before routing.
# It is an estimate: sign-off's power check on the routed layout decides.
source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(MBE_ACTIVITY)] || ![file readable $::env(MBE_ACTIVITY)]} {
  fail "MBE_ACTIVITY names no readable activity file"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(MBE_ACTIVITY)

# totals by the timer's groups
report_power -digits 3

# clock repeaters, gates and flip-flops by cell
set classes [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [lindex $power 3]
  set name [get_full_name $inst]
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    set class [expr {[regexp {^clkbuf|_clock_(buffer|relay)$} $name] ? "clock $cell" : "buffer"}]
  } elseif {[string match sg13g2_slgcp* $cell]} {
    set class "clock gate"
  } elseif {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
    set class "flip-flop"
  } elseif {[string match RM_* $cell]} {
    set class "sram"
  } else {
    set class "logic"
  }
  dict incr classes "$class count"
  if {![dict exists $classes "$class mw"]} { dict set classes "$class mw" 0.0 }
  dict set classes "$class mw" [expr {[dict get $classes "$class mw"] + $total * 1e3}]
}
set sum 0.0
foreach key [lsort [dict keys $classes "* count"]] {
  set class [string range $key 0 end-6]
  set mw [dict get $classes "$class mw"]
  set sum [expr {$sum + $mw}]
  puts [format "ESTIMATE %-24s %6d %9.3f mW" $class [dict get $classes $key] $mw]
}
puts [format "ESTIMATE total %.3f mW" $sum]
