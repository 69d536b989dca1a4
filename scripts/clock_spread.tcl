# Arrival of the clk edge at every register at one corner, with the clock
# gate and the number of tree cells above each register, to find what makes
# the register spread.
source [file join [file dirname [info script]] layout_session.tcl]

proc clock_path {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set gate ungated
  set levels 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    incr levels
    if {[string match sg13g2_slgcp_* $master]} {
      if {$gate eq "ungated"} { set gate [$cell getName] }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  list $gate $levels
}

set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set arrival ""
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    if {$clock eq "clk"} { set arrival [expr {($early + $late) / 2}] }
  }
  if {$arrival eq ""} continue
  lassign [clock_path $pin] gate levels
  set box [$inst getBBox]
  lappend rows [list $arrival [$inst getName] $gate $levels [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
if {![llength $rows]} { fail "no clk register found" }

set rows [lsort -real -index 0 $rows]
set low [lindex $rows 0 0]
set high [lindex $rows end 0]
puts [format "SPREAD %d registers, %.3f to %.3f ns, %.3f ns" [llength $rows] $low $high [expr {$high - $low}]]
foreach {label part} [list earliest [lrange $rows 0 9] latest [lreverse [lrange $rows end-9 end]]] {
  foreach row $part {
    lassign $row arrival name gate levels x y
    puts [format "%s %.3f ns, %d levels, %s, at (%.0f, %.0f) um: %s" [string toupper $label] $arrival $levels $gate $x $y $name]
  }
}

# registers by tree depth and by gating
set groups [dict create]
foreach row $rows {
  lassign $row arrival name gate levels
  dict lappend groups [list [expr {$gate eq "ungated" ? "ungated" : "gated"}] $levels] $arrival
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $groups]]] {
  set values [dict get $groups $key]
  puts [format "DEPTH %-8s %2d levels %5d registers, %.3f to %.3f ns, mean %.3f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# registers by clock gate: the branches that end earliest and latest
set gates [dict create]
foreach row $rows {
  dict lappend gates [lindex $row 2] [lindex $row 0]
}
set branches {}
dict for {gate values} $gates {
  lappend branches [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $gate [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set branches [lsort -real -index 0 $branches]
foreach branch [concat [lrange $branches 0 4] [lrange $branches end-4 end]] {
  lassign $branch mean gate count low high
  puts [format "BRANCH mean %.3f ns, %.3f to %.3f, %4d registers: %s" $mean $low $high $count $gate]
}
set means [lmap branch $branches { lindex $branch 0 }]
set widths [lmap branch $branches { expr {[lindex $branch 4] - [lindex $branch 3]} }]
puts [format "BRANCHES %d, means %.3f to %.3f ns (%.3f apart), widest branch %.3f ns" [llength $branches] \
  [lindex $means 0] [lindex $means end] [expr {[lindex $means end] - [lindex $means 0]}] [tcl::mathfunc::max {*}$widths]]
