source $::env(MBE_RUN)/floorplan/macros.tcl

set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "macros left to the macro placer: $unplaced"
}

source $::env(MBE_RUN)/floorplan/blockages.tcl
