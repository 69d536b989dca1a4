# The running-sum loops of each pass stay against the inner side of its
# tower, between the two channel mouths and clear of them, so that each loop
# is compact and the wires into the channels keep their way.
set region_depth 250.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach pass {0 1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_pass$pass.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [list [$box yMin] [$box yMax]]
    }
  }
  set ys [lsort -integer -index 0 $ys]
  set low [lindex $ys 1 0]
  set high [lindex $ys 2 1]
  if {$pass == 0} {
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + round(30.0 * $dbu)}]
    set x2 [expr {$x1 + round($region_depth * $dbu)}]
  } else {
    set x2 [expr {[tcl::mathfunc::min {*}$xs] - round(30.0 * $dbu)}]
    set x1 [expr {$x2 - round($region_depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block running_sums_$pass]
  odb::dbBox_create $region $x1 $low $x2 $high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region running_sums_$pass]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_pass$pass.g_component*u_runsum.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 941 "pass $pass running sums: $members registers in ([expr {$x1 / $dbu}] [expr {$low / $dbu}]) ([expr {$x2 / $dbu}] [expr {$high / $dbu}])"
}
