source [file join [file dirname [info script]] layout_session.tcl]

# Hold at each SRAM's signal inputs with the delay of the hold cells on the
# path taken back out, as
#   NEED macro pin slack hold_cell_delay
#   MACROS count
# for scripts/sram_lead_floors.py. A_BIST*, A_DLY and pins driven by tie
# cells are no signal inputs, as in the lead table.

set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  set name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "A_CLK" || $pin_name eq "A_DLY" || [string match A_BIST* $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue

    with_output_to_variable text [list report_checks -path_delay min -to [get_pins $name/$pin_name] -format full -digits 4]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text all slack]} {
      fail "no hold path to $name/$pin_name"
    }
    set delay 0.0
    foreach {line increment instance} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/\S+\s+\(\S+\)\s*$} $text] {
      if {[string match hold* $instance]} { set delay [expr {$delay + $increment}] }
    }
    puts [format "NEED %s %s %.4f %.4f" $name $pin_name $slack $delay]
  }
}
puts "MACROS $count"
