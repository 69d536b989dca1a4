# Spare cell clusters for metal-only changes, inserted after the first global
# placement so that the scan stitch and the reset and scan-enable trees take
# the spare flops like any other clk flop. Cluster points lie on a diagonal
# lattice whose Manhattan reach is MBE_SPARE_REACH, a point with no logic in
# reach is dropped, and a point on a macro, a pin-edge band or a blockage
# moves to the nearest free place. Logic that is still out of reach then gets
# a cluster of its own.

set spare_kinds {
  {inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2} {nand_0 sg13g2_nand2_1} {nand_1 sg13g2_nand2_1}
  {nor_0 sg13g2_nor2_1} {nor_1 sg13g2_nor2_1} {aoi sg13g2_a21oi_1} {oai sg13g2_o21ai_1}
  {tielo sg13g2_tielo} {tiehi sg13g2_tiehi}
  {flop sg13g2_sdfrbp_1} {mux sg13g2_mux2_1} {delay sg13g2_dlygate4sd3_1} {xor sg13g2_xor2_1} {buf sg13g2_buf_4}
}
set spare_rows {{inv_0 inv_1 nand_0 nand_1 nor_0 nor_1 aoi oai tielo tiehi} {flop} {mux delay xor buf}}

proc spare_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]] && ![string match spare_* [$inst getName]]}
}

# the net at the root of a chain of buffers, inverters and clock gates, and
# its polarity
proc spare_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  list $net $inverted
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set reach [spare_um $::env(MBE_SPARE_REACH)]
set halo [spare_um 5]
set pin_band [spare_um $::env(MBE_DECAP_PIN_BAND)]
set mouth [spare_um $::env(MBE_DECAP_MOUTH)]
set row_height [[$db findMaster sg13g2_inv_2] getHeight]
set site_width [[$db findMaster sg13g2_fill_1] getWidth]

# cluster outline, half width and half height
set row_widths {}
foreach row $spare_rows {
  set width 0
  foreach kind $row {
    set master [lindex [lsearch -inline -index 0 $spare_kinds $kind] 1]
    incr width [[$db findMaster $master] getWidth]
  }
  lappend row_widths $width
}
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2}]
set half_height [expr {[llength $spare_rows] * $row_height / 2}]

# keep-outs: macros with their halo, the band at each macro pin edge with
# the channel mouths, and every placement blockage
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set pins_low {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend pins_low [[$iterm getBBox] yMin]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[tcl::mathfunc::min {*}$pins_low] >= $middle} {
    lappend keepouts [list [expr {[$box xMin] - $mouth}] [$box yMax] [expr {[$box xMax] + $mouth}] [expr {[$box yMax] + $pin_band}]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $mouth}] [expr {[$box yMin] - $pin_band}] [expr {[$box xMax] + $mouth}] [$box yMin]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set ::spare_core $core
set ::spare_half_width $half_width
set ::spare_half_height $half_height
set ::spare_row_height $row_height
set ::spare_keepouts $keepouts

proc spare_free {x y} {
  set core $::spare_core
  set half_width $::spare_half_width
  set half_height $::spare_half_height
  set row_height $::spare_row_height
  set x1 [expr {$x - $half_width}]
  set x2 [expr {$x + $half_width}]
  set y1 [expr {$y - $half_height}]
  set y2 [expr {$y + $half_height}]
  if {$x1 < [$core xMin] + $row_height || $x2 > [$core xMax] - $row_height} { return 0 }
  if {$y1 < [$core yMin] + $row_height || $y2 > [$core yMax] - $row_height} { return 0 }
  foreach box $::spare_keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# the free place nearest a point, searched on a grid of rows and 4 um steps
proc spare_nearest_free {x y} {
  set step [spare_um 4]
  set rows_step $::spare_row_height
  for {set ring 0} {$ring < 200} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach j [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]] {
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $rows_step}]
        if {[spare_free $px $py]} {
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
        }
      }
    }
    if {$best ne ""} { return [lrange $best 1 2] }
  }
  utl::error FLW 970 "no free place for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# logic cells as placed. The few that the global placement leaves on a macro
# are left out, since legalization moves them to its edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set logic {}
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} continue
  lassign [spare_center $inst] x y
  set on_macro 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set on_macro 1 }
  }
  if {!$on_macro} { lappend logic [list $x $y] }
}

# The reach counts to the far corner of the cluster, so the lattice's reach
# is the outline's half perimeter and a margin for legalization short of the
# rule. A point in a keep-out moves to the nearest free place if that is
# close, and is dropped otherwise.
set lattice_reach [expr {$reach - $half_width - $half_height - [spare_um $::env(MBE_SPARE_MARGIN)]}]
set points {}
set row 0
for {set y [expr {[$core yMin] + $lattice_reach / 2}]} {$y < [$core yMax]} {incr y $lattice_reach} {
  set offset [expr {$row % 2 ? $lattice_reach : 0}]
  for {set x [expr {[$core xMin] + $lattice_reach / 2 + $offset}]} {$x < [$core xMax] + $lattice_reach} {incr x [expr {2 * $lattice_reach}]} {
    set used 0
    foreach cell $logic {
      if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $lattice_reach} { set used 1; break }
    }
    if {!$used} continue
    set point [spare_nearest_free $x $y]
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $lattice_reach / 4} { lappend points $point }
  }
  incr row
}
set lattice_points [llength $points]

# Logic still out of reach, west to east, gets clusters one at a time. Each
# goes to the free place, among a few that still reach the westmost cell
# left, that reaches the most cells left.
proc spare_uncovered {cells points limit} {
  set left {}
  foreach cell $cells {
    lassign $cell cx cy
    set covered 0
    foreach point $points {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $limit} { set covered 1; break }
    }
    if {!$covered} { lappend left $cell }
  }
  return $left
}

set left [lsort -integer -index 0 [spare_uncovered $logic $points $lattice_reach]]
while {[llength $left]} {
  lassign [lindex $left 0] cx cy
  set best ""
  foreach {fx fy} {0 0 0.5 0 0.9 0 0.45 0.45 0.45 -0.45 0 0.9 0 -0.9 0.25 0.65 0.25 -0.65} {
    set candidate [spare_nearest_free [expr {$cx + round($fx * $lattice_reach)}] [expr {$cy + round($fy * $lattice_reach)}]]
    lassign $candidate px py
    if {abs($px - $cx) + abs($py - $cy) > $lattice_reach} continue
    set count 0
    foreach cell $left {
      if {abs([lindex $cell 0] - $px) + abs([lindex $cell 1] - $py) <= $lattice_reach} { incr count }
    }
    if {$best eq "" || $count > [lindex $best 0]} { set best [list $count $candidate] }
  }
  if {$best eq ""} {
    utl::error FLW 974 "no free place for a spare cluster within reach of ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) um"
  }
  lappend points [lindex $best 1]
  set left [spare_uncovered $left [list [lindex $best 1]] $lattice_reach]
}
set added [expr {[llength $points] - $lattice_points}]

# trees that the spare flops join: the core reset, scan_en and clk
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set reset_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock [spare_root [[$inst findITerm CLK] getNet]]
  if {[lindex $clock 0] ne $clock_net} continue
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL"} continue
  dict lappend reset_loads [spare_root $reset] $reset
}
set reset_net ""
set most 0
dict for {root nets} $reset_loads {
  if {[llength $nets] > $most} {
    set most [llength $nets]
    set reset_net [lindex $nets 0]
    set reset_root [lindex $root 0]
  }
}
utl::info FLW 972 "spare flops join the reset tree of [$reset_root getName] ($most flops)"

# the clusters
set index 0
foreach point $points {
  lassign $point x y
  set low [odb::dbNet_create $block spare_${index}_low]
  set instances [dict create]
  set row_y [expr {[$core yMin] + (($y - $half_height - [$core yMin]) / $row_height) * $row_height}]
  foreach row $spare_rows width $row_widths {
    set cursor [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    foreach kind $row {
      set master [$db findMaster [lindex [lsearch -inline -index 0 $spare_kinds $kind] 1]]
      set inst [odb::dbInst_create $block $master spare_${index}_$kind]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      dict set instances $kind $inst
    }
    incr row_y $row_height
  }

  [[dict get $instances tielo] findITerm L_LO] connect $low
  dict for {kind inst} $instances {
    if {$kind eq "flop"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setDoNotTouch 1
  }

  set flop [dict get $instances flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect $scan_enable
  $low setDoNotTouch 1
  incr index
}

set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 973 [format "%d spare clusters (%d added for reach), %.0f um2, lattice reach %.1f um" \
  $index $added [expr {$area / $dbu / $dbu}] [expr {double($lattice_reach) / $dbu}]]
