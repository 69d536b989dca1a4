source [file join [file dirname [info script]] layout_session.tcl]

foreach name {MBE_VIEW_SDC MBE_VIEW_MODE MBE_VIEW_RUN MBE_VIEW_COMMIT MBE_VIEW_CORNER MBE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {!$::clock_tree_built} { fail "the layout has no clock tree, so the port delays cannot be resolved" }

set written [file join $::env(MBE_WORK) written_[pid].sdc]
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
file delete $written

# clock arrival at a reference register, late for max and early for min,
# which is how the timer applies a -reference_pin
proc reference_arrival {name side} {
  set pins [get_pins $name]
  if {[llength $pins] != 1} { fail "reference pin $name matches [llength $pins] pins" }
  set time [get_property [lindex $pins 0] arrival_${side}_rise]
  if {![string is double -strict $time]} { fail "no $side arrival at $name" }
  return $time
}

set body {}
set references {}
foreach line $lines {
  if {[regexp {^#+$} $line] || [string match "# Created by*" $line]} continue
  if {[regexp {^set_driving_cell } $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string first reference_pin $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
        $line -> direction delay options reference ports]} {
    fail "cannot resolve: $line"
  }
  if {[regexp { -max( |$)} $options]} {
    set side max
  } elseif {[regexp { -min( |$)} $options]} {
    set side min
  } else {
    fail "delay without -min or -max: $line"
  }
  if {![regexp {get_clocks \{([^\}]+)\}} $options -> clock]} { fail "delay without a clock: $line" }
  set arrival [reference_arrival $reference $side]
  dict set references [list $clock $side $reference] $arrival

  # an input launches after the register's clock, an output is captured there
  if {$direction eq "input"} {
    set resolved [expr {$delay + $arrival}]
  } else {
    set resolved [expr {$delay - $arrival}]
  }
  lappend body [format "set_%s_delay %.4f %s %s" $direction $resolved $options $ports]
}
if {![dict size $references]} { fail "no port delay counts from a register" }

set out [open $::env(MBE_VIEW_SDC) w]
puts $out "# $::env(MBE_VIEW_MODE) mode of mbe, written by scripts/view_sdc.tcl from the routed layout"
puts $out "# of flow run $::env(MBE_VIEW_RUN) at commit $::env(MBE_VIEW_COMMIT), $::env(MBE_VIEW_CORNER) corner"
puts $out "# with the parasitics of [file tail $::env(MBE_SPEF)]"
puts $out "# Port delays count from the clock pins. Each holds the budget and the clock"
puts $out "# arrival at the register nearest the mean of its clock, at this corner:"
dict for {key arrival} $references {
  lassign $key clock side reference
  puts $out [format "#   %s %s %.4f ns at %s" $clock $side $arrival $reference]
}
puts $out [join $body "\n"]
close $out

# the view must stand alone
set handle [open $::env(MBE_VIEW_SDC)]
set text [read $handle]
close $handle
foreach {pattern reason} {
  {(^|[\s\{"'])/[A-Za-z]} "a path of the build machine"
  {(^|\n)\s*source\s} "a source command"
  {reference_pin} "a reference pin"
  {-library} "a library name"
} {
  if {[regexp -- $pattern $text found]} { fail "$::env(MBE_VIEW_SDC) holds $reason ($found)" }
}
puts "VIEW SDC $::env(MBE_VIEW_SDC): [dict size $references] reference arrivals resolved"
