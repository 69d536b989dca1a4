source [file join [file dirname [info script]] layout_session.tcl]

# Each SRAM macro at one corner, as
#   MACRO name master clock A_CLK_arrival read setup_slack hold input_hold_slack pins count tied count
#   CAPTURE name count mean min max
#   INPUT name count mean min max
# for scripts/sram_leads.py. Arrivals are midway between early and late, as
# in the clock reports. A_BIST*, A_DLY and pins driven by tie cells are no
# signal inputs.

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    if {$clock eq "clk"} { return [expr {($early + $late) / 2}] }
  }
  return ""
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc figure {value} {
  if {$value eq ""} { return none }
  format %.4f $value
}

proc summary {label macro pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { fail "no clk arrival at [get_full_name $pin]" }
    lappend values $arrival
  }
  if {![llength $values]} {
    puts "$label $macro 0 none none none"
    return
  }
  puts [format "%s %s %d %.4f %.4f %.4f" $label $macro [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# flip-flops by name, with their clock pins
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  dict set registers [get_full_name [$pin instance]] $pin
}

proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::registers $name]} { dict set found $name [dict get $::registers $name] }
  }
  dict values $found
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ ""} [$inst getName]] $inst }
}
if {![dict size $macros]} { fail "no macro in the layout" }

foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set clock_pin [get_pins -quiet $name/A_CLK]
  if {$clock_pin eq ""} { fail "$name has no A_CLK" }

  # signal inputs
  set inputs {}
  set tied 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "A_CLK" || $pin_name eq "A_DLY" || [string match A_BIST* $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr tied
      continue
    }
    lappend inputs [get_pins $name/$pin_name]
  }

  set read [worst_slack [find_timing_paths -path_delay max -from $clock_pin -group_path_count 100000 -endpoint_path_count 1]]
  set hold ""
  if {[llength $inputs]} {
    set hold [worst_slack [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1]]
  }
  puts [format "MACRO %s %s clock %s read %s hold %s pins %d tied %d" $name [[$inst getMaster] getName] \
    [figure [clock_arrival $clock_pin]] [figure $read] [figure $hold] [llength $inputs] $tied]

  # first register level after A_DOUT, and the registers that drive the inputs
  set capture [register_clock_pins [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]]
  summary CAPTURE $name $capture
  set drivers {}
  if {[llength $inputs]} {
    set drivers [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
  }
  summary INPUT $name $drivers
}
puts "MACROS [dict size $macros]"
