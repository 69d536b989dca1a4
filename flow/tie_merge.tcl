# Tie cells are put in one for each load at the floorplan. The repair at
# placement joins those of the standard cells, within its own limits of pins
# and wire, but leaves every macro pin its own tie cell. Macro pins that lie
# close together share one tie cell here, up to the fanout limit, and the tie
# cell moves to their middle.

proc load_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc merge_ties {master_name port fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($span * $dbu)}]

  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set on_macro 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![[[$iterm getInst] getMaster] isBlock]} { set on_macro 0 }
    }
    if {!$on_macro} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
  }

  set keyed {}
  foreach iterm $loads {
    lassign [load_point $iterm] x y
    set row [expr {$y / $reach}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set groups {}
  set group {}
  foreach entry $ordered {
    lassign $entry row key x y iterm
    if {[llength $group]} {
      lassign [lindex $group 0] first_x first_y
      if {[llength $group] >= $fanout || abs($x - $first_x) > $reach || abs($y - $first_y) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group [list $x $y $iterm]
  }
  if {[llength $group]} { lappend groups $group }

  foreach iterm $loads {
    $iterm disconnect
  }
  set index 0
  foreach group $groups {
    set tie [lindex $ties $index]
    set net [[$tie findITerm $port] getNet]
    set xs 0
    set ys 0
    foreach entry $group {
      lassign $entry x y iterm
      $iterm connect $net
      incr xs $x
      incr ys $y
    }
    $tie setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $tie setPlacementStatus PLACED
    # the repair would give each macro pin its own tie cell again
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr index
  }
  foreach tie [lrange $ties $index end] {
    set net [[$tie findITerm $port] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  utl::info FLW 934 "$master_name: [llength $loads] loads on [llength $groups] tie cells, [expr {[llength $ties] - $index}] removed"
}
