# every setup endpoint within MBE_SLACK_MAX ns of failing, with its worst
# path's start, clocks and slack, for scripts/path_classes.py
source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(MBE_SLACK_MAX)]} { fail "MBE_SLACK_MAX is not set" }
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(MBE_SLACK_MAX)]
if {![llength $paths]} { fail "no path within $::env(MBE_SLACK_MAX) ns" }

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "none" }
  return [get_name $clock]
}

foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock_name [clock_name $start_clock]
  set end_clock_name [clock_name $end_clock]
  puts [format "PATH %.4f %s %s %s %s" [get_property $path slack] $start_clock_name $end_clock_name $start_name $end_name]
}
puts "PATHS [llength $paths]"
