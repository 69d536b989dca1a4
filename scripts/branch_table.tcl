# Every gated branch of the clocks at one corner: the gate, its place and
# input arrival, and the arrival, count and extent of its registers, for
# scripts/branch_table.py
source [file join [file dirname [info script]] layout_session.tcl]

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    lappend found $clock [expr {($early + $late) / 2}]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the gate above a clock pin and the buffer levels between them
proc branch_of {iterm} {
  set net [$iterm getNet]
  set levels 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [list $cell $levels]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr levels
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  list "" $levels
}

# buffer levels from the clock port down to a net
proc levels_above {net} {
  set levels 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|slgcp)} [[$cell getMaster] getName]]} break
    incr levels
    set input [expr {[string match sg13g2_slgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $levels
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set branches [dict create]
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [rise_arrival $pin]
  if {![llength $arrival]} { fail "no rising clock arrival at [get_full_name $pin]" }
  lassign $arrival clock value
  lassign [branch_of [$inst findITerm [get_property $pin lib_pin_name]]] gate levels
  if {$gate ne ""} {
    set key [$gate getName]
  } elseif {[$inst getName] eq "spare_enable"} {
    set key "spare_enable"
  } else {
    set key "ungated"
  }
  dict lappend branches [list $clock $key] [list $value $levels {*}[centre $inst]]
  incr registers
}
if {!$registers} { fail "no register found" }

dict for {id members} $branches {
  lassign $id clock key
  set block [ord::get_db_block]
  set gate [$block findInst $key]
  if {$key in {ungated spare_enable} || $gate eq "NULL"} {
    set kind $key
    set gx 0
    set gy 0
    set input -1
    set tap "-"
    set above [levels_above [[$block findBTerm $clock] getNet]]
  } else {
    set kind [expr {[string match spare_gate_* $key] ? "spare" : "rtl"}]
    lassign [centre $gate] gx gy
    set clock_pin [$gate findITerm CLK]
    set input [lindex [rise_arrival [string map {\\ ""} "$key/CLK"]] 1]
    if {$input eq ""} { fail "no clock arrival at $key/CLK" }
    set tap_driver [net_driver [$clock_pin getNet]]
    set tap [expr {$tap_driver eq "" ? "-" : [[$tap_driver getInst] getName]}]
    set above [levels_above [$clock_pin getNet]]
  }
  set values [lmap member $members { lindex $member 0 }]
  set xs [lmap member $members { lindex $member 2 }]
  set ys [lmap member $members { lindex $member 3 }]
  set reach 0.0
  if {$kind in {rtl spare}} {
    foreach x $xs y $ys { set reach [expr {max($reach, abs($x - $gx) + abs($y - $gy))}] }
  }
  set deepest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  puts [format "BRANCH %s %s %s %.1f %.1f %.4f %d %.4f %.4f %.4f %.1f %.1f %.1f %d %d %s" $clock $kind \
    [string map {\\ ""} $key] $gx $gy $input [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $reach $deepest $above $tap]
}
puts "BRANCHES [dict size $branches] $registers"
