source [file join [file dirname [info script]] layout_session.tcl]

# Setup paths within MBE_WINDOW ns of the worst, as
#   PATH slack start_clock end_clock start end launch_branch capture_branch launch_arrival capture_arrival
# with the worst path of every endpoint and, for the same endpoint, the worst
# path from each other startpoint inside the window. A branch is the clock
# gate above the register, ungated, the macro, or port. With MBE_PAIRS, the
# worst path between each start and end named in that file instead, as
#   PAIR slack start end

proc find_pin {name} {
  if {[string first / $name] < 0} { return [get_ports -quiet $name] }
  get_pins -quiet $name
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The search from one start to one end is exact. Path enumeration can read a
# few ps better on paths other than an endpoint's worst, so every listed
# slack comes from this search.
proc pair_slack {start end} {
  set start_pin [find_pin $start]
  set end_pin [find_pin $end]
  if {$start_pin eq "" || $end_pin eq ""} { return "" }
  set from [expr {[string first / $start] < 0 ? "-from" : "-through"}]
  worst_slack [find_timing_paths -path_delay max $from $start_pin -to $end_pin -group_path_count 1 -endpoint_path_count 1]
}

# pairs of a list taken on another layout
if {[info exists ::env(MBE_PAIRS)] && $::env(MBE_PAIRS) ne ""} {
  if {![file readable $::env(MBE_PAIRS)]} { fail "cannot read $::env(MBE_PAIRS)" }
  set count 0
  set file [open $::env(MBE_PAIRS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line start end
    set slack [pair_slack $start $end]
    puts [format "PAIR %s %s %s" [expr {$slack eq "" ? "none" : [format %.4f $slack]}] $start $end]
    incr count
  }
  close $file
  puts "PAIRS $count"
  exit
}

if {![info exists ::env(MBE_WINDOW)]} { fail "MBE_WINDOW is not set" }
set worst [worst_slack [find_timing_paths -path_delay max -group_path_count 1]]
if {$worst eq ""} { fail "no setup path" }
set limit [expr {$worst + $::env(MBE_WINDOW) + 0.00005}]
set search_limit [expr {$limit + 0.02}]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "none" }
  get_name $clock
}

# a path end is gone once the next search starts, so each is read at once
set rows [dict create]
proc record {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key [list $start $end]
  if {[dict exists $::rows $key] && [lindex [dict get $::rows $key] 0] <= $slack} return
  set clock_pin [get_property $path endpoint_clock_pin]
  dict set ::rows $key [list $slack [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "" : [get_full_name $clock_pin]}]]
}

# paths with distinct pins to each endpoint, as deep as the window goes
set depth 20
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count $depth \
  -unique_paths_to_endpoint -slack_max $search_limit] {
  dict incr counts [get_full_name [get_property $path endpoint]]
  record $path
}
if {![dict size $rows]} { fail "no path within $::env(MBE_WINDOW) ns of $worst" }

# An endpoint with as many paths as the depth can have further startpoints
# inside the window behind them, so each of its startpoints is asked alone.
set filled 0
dict for {end count} $counts {
  if {$count < $depth} continue
  incr filled
  set end_pin [find_pin $end]
  foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
    foreach path [find_timing_paths -path_delay max -from $start -to $end_pin -slack_max $search_limit \
      -group_path_count 1 -endpoint_path_count 1] {
      record $path
    }
  }
}

dict for {key row} $rows {
  set slack [pair_slack {*}$key]
  if {$slack eq ""} { fail "no path from [lindex $key 0] to [lindex $key 1]" }
  if {$slack > $limit} {
    dict unset rows $key
  } else {
    dict set rows $key [lreplace $row 0 0 $slack]
  }
}
if {![dict size $rows]} { fail "no path within $::env(MBE_WINDOW) ns of $worst" }

# clock pins of the registers and macros
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc branch {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { return [string map {\\ ""} [$inst getName]] }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return [string map {\\ ""} [$cell getName]] }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return ungated
}

proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach {all name early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    if {$name eq $clock} { return [format %.4f [expr {($early + $late) / 2}]] }
  }
  fail "no $clock arrival at [get_full_name $pin]"
}

set sinks [dict create]
proc sink {pin clock} {
  set key [list [get_full_name $pin] $clock]
  if {![dict exists $::sinks $key]} {
    dict set ::sinks $key [list [branch $pin] [clock_arrival $pin $clock]]
  }
  dict get $::sinks $key
}

puts [format "WINDOW worst %.4f window %s limit %.4f depth %d filled %d" $worst $::env(MBE_WINDOW) $limit $depth $filled]
set order [lsort -real -index 1 [lmap {key row} $rows { list $key [lindex $row 0] }]]
foreach item $order {
  set key [lindex $item 0]
  lassign $key start end
  lassign [dict get $rows $key] slack start_clock end_clock end_clock_pin
  set launch {port -}
  if {[string first / $start] >= 0} {
    set instance [get_full_name [[get_pins $start] instance]]
    if {![dict exists $clock_pins $instance]} { fail "no clock pin for $start" }
    set launch [sink [dict get $clock_pins $instance] $start_clock]
  }
  set capture {port -}
  if {$end_clock_pin ne ""} {
    set capture [sink [get_pins $end_clock_pin] $end_clock]
  } elseif {[string first / $end] >= 0} {
    fail "no clock pin for $end"
  }
  puts [format "PATH %.4f %s %s %s %s %s %s %s %s" $slack $start_clock $end_clock $start $end \
    [lindex $launch 0] [lindex $capture 0] [lindex $launch 1] [lindex $capture 1]]
}
puts "PATHS [dict size $rows] endpoints [llength [lsort -unique [lmap key [dict keys $rows] { lindex $key 1 }]]]"
