source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MBE_STAGE).odb 3_place.sdc

set result [open $::env(MBE_RESULT) w]

proc verdict {item ok detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  puts $::result $line
  puts $line
}

# constraints reach every endpoint and input; an asynchronous input and the
# pin that it reaches count as constrained where a set_max_delay times them
proc timed {object} {
  if {[llength [get_ports -quiet $object]]} {
    with_output_to_variable text {report_checks -from [get_ports $object] -format end}
  } else {
    with_output_to_variable text {report_checks -to [get_pins $object] -format end}
  }
  regexp {\(MET\)|\(VIOLATED\)} $text
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
set open {}
set bounded {}
set warning ""
foreach line [split $text "\n"] {
  if {[string match Warning:* $line]} {
    set warning $line
  } elseif {[string match "  *" $line] && $warning ne ""} {
    set object [string trim $line]
    if {[regexp {missing set_input_delay|unconstrained endpoints} $warning] && [timed $object]} {
      lappend bounded $object
    } else {
      lappend open "$object ([string range $warning 9 end])"
    }
  }
}
verdict constrained [expr {![llength $open]}] [expr {[llength $open] ? [join $open {, }] : \
  "check_setup is clean but for [llength $bounded] pins and ports timed by set_max_delay alone: [join $bounded {, }]"}]

# legal placement, macros included
set placement [catch {check_placement -verbose} message]
verdict placement [expr {!$placement}] [expr {$placement ? $message : "check_placement is clean"}]

# every supply net in one piece, with its pins
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict "supply $net" [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

close $result
