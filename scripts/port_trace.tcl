source [file join [file dirname [info script]] layout_session.tcl]

# clock latencies, and the reference pins that the SDC chose for the port
# delays and those of another SDC (MBE_REFERENCES)
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { fail "no arrival at [get_full_name $pin]" }
  list $early $late
}

foreach clock {clk ctl_clk} {
  set total 0.0
  set count 0
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
    lassign [latency $pin] early late
    set middle [expr {($early + $late) / 2.0}]
    set total [expr {$total + $middle}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
    incr count
  }
  set root {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    lappend root "[[$iterm getInst] getName]:[[[$iterm getInst] getMaster] getName]"
  }
  puts [format "CLOCK %s registers %d mean %.4f low %.4f high %.4f root %s" $clock $count [expr {$total / $count}] $low $high [join $root ,]]
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  lassign [latency [get_pins $name]] early late
  puts [format "CHOSEN %s %s early %.4f late %.4f" $clock $name $early $late]
}
foreach name [split [expr {[info exists ::env(MBE_REFERENCES)] ? $::env(MBE_REFERENCES) : ""}]] {
  if {$name eq ""} continue
  lassign [latency [get_pins $name]] early late
  puts [format "REFERENCE %s early %.4f late %.4f" $name $early $late]
}

# the worst hold path from an input port into each endpoint named
set inputs [get_ports -filter "direction == input"]
foreach end [split [expr {[info exists ::env(MBE_ENDPOINTS)] ? $::env(MBE_ENDPOINTS) : ""}]] {
  if {$end eq ""} continue
  puts "HOLD $end"
  report_checks -path_delay min -from $inputs -to [get_pins $end] -format full_clock_expanded -fields {input_pin} -digits 4
}

# the full reports of the paths named
foreach item [split [expr {[info exists ::env(MBE_REPORTS)] ? $::env(MBE_REPORTS) : ""}] ";"] {
  lassign $item side from to
  if {$side eq ""} continue
  set args [list -path_delay $side -format full_clock_expanded -fields {input_pin slew cap} -digits 4]
  if {$from ne "-"} { lappend args -from [get_ports $from] }
  if {$to ne "-"} { lappend args -to [get_pins $to] }
  puts "REPORT $side $from $to"
  report_checks {*}$args
}
