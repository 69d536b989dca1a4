# release 1.1 on the routed 1.0 layout: the netlist change by laypnr's
# update_netlist, the layout's own connections by eco/connect.tcl, then
# placement and routing of what changed by follow_edits and repair of the new
# paths alone by repair_routed_timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(MBE_ECO_REPORT_DIR)
file mkdir $report_dir

# start state
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# the trees are dont_touch against repair; the netlist change may add loads
# to them, so they are released for it and held again after
set repair_held_nets {}
set repair_held_insts {}
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
foreach name $held_nets { [$block findNet $name] setDoNotTouch 0 }
foreach name $held_insts { [$block findInst $name] setDoNotTouch 0 }

follow_edits
update_netlist $::env(MBE_ECO_NETLIST)

set new_list [open $report_dir/netlist_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { puts $new_list [$inst getName] }
}
close $new_list
set ::env(MBE_ECO_NEW_CELLS) $report_dir/netlist_cells.txt
source $::env(MBE_ROOT)/eco/connect.tcl

foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# port budgets follow the tree, which has new sinks
set ::clock_tree_built 1
source $::env(MBE_SDC_FILE)

# every cell of 1.0 keeps its place; only new cells are placed
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
puts "follow_edits: $result"
report_worst_slack -max
report_worst_slack -min

# Repair reaches the new paths alone: every cell of 1.0 and every net that
# the change left alone is held, so only new cells and the nets that touch
# them can take buffers or other sizes.
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
set free_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} { set touched 1; break }
  }
  if {$touched} {
    lappend free_nets [$net getName]
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend repair_held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend repair_held_insts $inst
}
utl::info ECO 201 "[dict size $new_names] new cells, [llength $free_nets] nets free for repair"

# sign-off reads the slow corner with 12 % more wire capacitance than the
# flow's extraction, so the new nets are repaired with that margin first
repair_design -cap_margin 20 -slew_margin 20
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -setup_margin 1.0 -hold_margin $::env(MBE_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach net $repair_held_nets { $net setDoNotTouch 0 }
foreach inst $repair_held_insts { $inst setDoNotTouch 0 }

# fillers back, then the placement against the start
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set moved 0
set removed 0
set resized 0
foreach {name start} $start_places {
  if {[string match FILLER* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr removed; continue }
  if {[lrange $start 0 1] ne [$inst getLocation]} { incr moved; puts "MOVED $name" }
  if {[lindex $start 2] ne [[$inst getMaster] getName]} { incr resized; puts "RESIZED $name" }
}
utl::info ECO 202 "cells of 1.0: $moved moved, $removed removed, $resized resized"

set placed [open $report_dir/new_cells_placed.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [string match FILLER* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $placed [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
}
close $placed

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -digits 3 -group_path_count 3 -format end
report_checks -path_delay min -digits 3 -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
