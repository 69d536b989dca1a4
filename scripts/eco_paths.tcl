source [file join [file dirname [info script]] layout_session.tcl]

# 5 % on-chip variation, as sign-off times
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# worst slack of the paths into the new registers and clock gates, and of
# the paths that start at the new registers
set new_cells [get_cells -hierarchical u_stall_count.*]
if {![llength $new_cells]} { fail "no cell of the stall count in the layout" }
set ends {}
foreach pin [get_pins -of_objects $new_cells -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {/(D|GATE|SCD)$} $name]} { lappend ends $pin }
}
set starts [lmap pin [get_pins -of_objects $new_cells] { expr {[regexp {/CLK$} [get_full_name $pin]] ? $pin : [continue]} }]

proc worst {kind args} {
  sta::redirect_string_begin
  report_checks -path_delay $kind {*}$args -digits 3 -format end -group_path_count 1
  set text [sta::redirect_string_end]
  set best ""
  foreach {all slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$best eq "" || $slack < $best} { set best $slack }
  }
  if {$best eq ""} { return "none" }
  return $best
}

puts [format "ECO PATHS mode %s corner %s: into new registers setup %s hold %s; from new registers setup %s hold %s" \
  $::env(MBE_MODE) $::env(MBE_CORNER) [worst max -to $ends] [worst min -to $ends] [worst max -from $starts] [worst min -from $starts]]
puts [format "ECO PATHS mode %s corner %s: whole design setup %s hold %s" $::env(MBE_MODE) $::env(MBE_CORNER) [worst max] [worst min]]
