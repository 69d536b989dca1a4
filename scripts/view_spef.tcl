source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(MBE_SPEF)] || $::env(MBE_SPEF) eq ""} { fail "MBE_SPEF is not set" }

proc loads {name} {
  if {[string first / $name] < 0} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "cannot find the port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "cannot find the driver $name" }

  # spare cells leave their outputs open, which the timer cannot look up
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

# a driver without parasitics counts only where its net has a load
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
set total -1
set partial -1
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} continue
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} continue
  if {[string trim $line] eq ""} continue
  set name [string trim $line]
  if {[loads $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {$total < 0 || $partial < 0} { fail "no annotation report: $text" }
if {$total != [llength $unannotated] + $unloaded} { fail "$total unannotated drivers reported, [expr {[llength $unannotated] + $unloaded}] listed" }

set nets [llength [get_nets *]]
puts "SPEF [file tail $::env(MBE_SPEF)] nets $nets unannotated [llength $unannotated] partial $partial unloaded $unloaded"
foreach name [lrange $unannotated 0 7] {
  puts "UNANNOTATED $name"
}
