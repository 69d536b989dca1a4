source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $cells
}

proc eco_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A metal-only change keeps every cell, its master, place and orientation.
proc eco_same_cells {start step} {
  set now [eco_cells]
  if {$now eq $start} return
  set before [dict create]
  foreach cell $start { dict set before [lindex $cell 0] $cell }
  set changed {}
  foreach cell $now {
    set name [lindex $cell 0]
    if {![dict exists $before $name]} {
      lappend changed "added $name"
    } elseif {[dict get $before $name] ne $cell} {
      lappend changed "changed $name"
    }
    dict unset before $name
  }
  foreach name [dict keys $before] { lappend changed "removed $name" }
  utl::error FLW 980 "$step is not a metal-only change: [llength $changed] cells differ, [join [lrange $changed 0 9] {, }]"
}

proc eco_spare_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict set pins [$inst getName] [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }]
  }
  return $pins
}

# start state
set start_cells [eco_cells]
set start_spares [eco_spare_pins]
set start_pins [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [eco_pins $net]
  dict set start_wires [$net getName] [eco_wire $net]
}

# the edits, with every dont_touch lifted while they run and set again after
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 981 "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 982 "$inst_name has no pin $pin" }
  return $iterm
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_net $net_name]
  utl::info FLW 983 "$inst_name/$pin to $net_name"
}

proc eco_net_of {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 984 "$inst_name/$pin is open" }
  $net getName
}

set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach name $held_nets { [$block findNet $name] setDoNotTouch 0 }

global_route -start_incremental
source $::env(MBE_ECO_EDITS)

foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
eco_same_cells $start_cells "the edit file"

# touched nets: new ones and those whose pins changed; a net left without
# pins goes
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [eco_pins $net]} continue
  if {[llength [eco_pins $net]] == 0} {
    utl::info FLW 985 "net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  lappend touched $net
}
if {[llength $touched] == 0} { utl::error FLW 986 "the edit file changes no connection" }

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_eco_drc.rpt {*}$::env(MBE_ECO_ROUTE_ARGS)
eco_same_cells $start_cells "the route"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_metal_eco_antennas.log]
if {$antenna_nets > 0} { utl::error FLW 987 "$antenna_nets nets break the antenna rule after the route" }
if {![design_is_routed]} { utl::error FLW 988 "nets are left unrouted" }

# what changed, for the run record
set report [open $::env(MBE_ECO_REPORT) w]
puts $report "edits from [file tail $::env(MBE_ECO_EDITS)]"
puts $report "touched nets [llength $touched]"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  set name [$net getName]
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : "new"}]
  puts $report "  $name: [eco_pins $net] (was $before)"
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [eco_wire $net]} { lappend rerouted $name }
}
puts $report "nets whose wires changed [llength $rerouted]"
foreach name [lsort $rerouted] { puts $report "  $name" }
set layers [dict create]
set shape [odb::dbShape]
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} { dict incr layers [[$box getTechLayer] getName] }
    }
  }
}
puts $report "shapes of the touched nets by layer: $layers"
close $report

# Spares whose pins the edits moved, for the spare report. A tie cell keeps
# its pin and net when a change ties a logic input to it, so a tie whose net
# now reaches a cell outside its cluster counts as used too. Loads that the
# net had before the edits do not count, because the spare enable register's
# D already hangs on one cluster's tie in the base layout.
set used [open $::env(MBE_ECO_USED) w]
puts $used "# generated by flow/metal_eco.tcl: spares used by [file tail $::env(MBE_ECO_EDITS)]"
dict for {name pins} [eco_spare_pins] {
  set taken [expr {[dict get $start_spares $name] ne $pins}]
  if {[regexp {^(spare_\d+)_tie(lo|hi)$} $name -> cluster]} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set before [expr {[dict exists $start_pins [$net getName]] ? [dict get $start_pins [$net getName]] : {}}]
      foreach load [$net getITerms] {
        set pin [[$load getInst] getName]/[[$load getMTerm] getName]
        if {![string match ${cluster}_* [[$load getInst] getName]] && $pin ni $before} { set taken 1 }
      }
    }
  }
  if {$taken} { puts $used $name }
}
close $used

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
