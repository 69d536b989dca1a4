read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MBE_DEF)

# the cells of the ECO in a highlight group of their own
set names [split [string trim [read [open $::env(MBE_ECO_CELLS)]]] "\n"]
foreach line $names {
  set name [lindex $line 0]
  select -type Inst -name [string map {\\ {}} $name] -highlight 0
}
gui::clear_selections

set hidden {Layers/* Rows/CoreSite Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names Instances/Physical/*}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -width 1600 -area $whole {*}$options $::env(MBE_IMAGE)
if {[info exists ::env(MBE_IMAGE_AREA)]} {
  save_image -width 1200 -area $::env(MBE_IMAGE_AREA) {*}$options $::env(MBE_IMAGE_ZOOM)
}
exit
