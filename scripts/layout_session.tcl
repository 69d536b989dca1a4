# one corner and one mode of a layout, with the files that the environment names

proc fail {text} {
  puts "ERROR $text"
  exit 1
}

foreach name {MBE_DEF MBE_LEFS MBE_LIBS MBE_SDC MBE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(MBE_DEF) $::env(MBE_LEFS) $::env(MBE_LIBS) $::env(MBE_SDC)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lef $::env(MBE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MBE_LIBS) {
  read_liberty $lib
}
read_def $::env(MBE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# a clock tree is built once the clock port drives repeaters
proc has_clock_tree {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { return 1 }
  }
  return 0
}

proc is_routed {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# parasitics: a given SPEF, else extraction of the routed wires, else an
# estimate from placement
set ::routed [is_routed]
if {[info exists ::env(MBE_SPEF)] && $::env(MBE_SPEF) ne ""} {
  if {![file readable $::env(MBE_SPEF)]} { fail "cannot read $::env(MBE_SPEF)" }
  read_spef $::env(MBE_SPEF)
  set ::parasitics "read from $::env(MBE_SPEF)"
} elseif {$::routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(MBE_RCX_RULES)
  set spef [file join $::env(MBE_WORK) extracted_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::parasitics "extracted with [file tail $::env(MBE_RCX_RULES)] (nominal)"
} else {
  source $::env(MBE_RC_TCL)
  estimate_parasitics -placement
  set ::parasitics "estimated from placement"
}

# the SDC's port budgets follow the tree once it is built
set ::clock_tree_built [has_clock_tree clk]
read_sdc $::env(MBE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "SESSION def [file tail $::env(MBE_DEF)], sdc [file tail $::env(MBE_SDC)],\
  liberty [file tail [lindex $::env(MBE_LIBS) 0]], parasitics $::parasitics,\
  clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
