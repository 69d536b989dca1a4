# Spare cell clusters for metal-only changes, inserted after the first global
# placement so that the scan stitch and the reset and scan-enable trees take
# the spare flops like any other clk flop. Clusters go to free places, off
# macros, pin-edge bands and blockages, chosen greedily until every logic
# cell lies within MBE_SPARE_REACH (Manhattan) of one.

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

# the farthest cell centre from the cluster's centre, Manhattan
set extent 0
set row_index 0
foreach row $spare_rows width $row_widths {
  set dy [expr {abs(($row_index + 0.5) * $row_height - $half_height)}]
  set cursor [expr {-$width / 2.0}]
  foreach kind $row {
    set cell_width [[$db findMaster [lindex [lsearch -inline -index 0 $spare_kinds $kind] 1]] getWidth]
    set extent [expr {max($extent, abs($cursor + $cell_width / 2.0) + $dy)}]
    set cursor [expr {$cursor + $cell_width}]
  }
  incr row_index
}
set extent [expr {round($extent)}]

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
set ::spare_site_width $site_width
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
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} { return 0 }
  if {$y1 < [$core yMin] + $row_height || $y2 > [$core yMax] - $row_height} { return 0 }
  foreach box $::spare_keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# the free place nearest a point, searched on a grid of rows and 2 um steps
proc spare_nearest_free {x y} {
  set step [spare_um 2]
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

# Places that must lie within reach: the free core, sampled every
# MBE_SPARE_SAMPLE um, since the tree, the trees of the test inputs and
# resets and the repairs add buffers later where no logic stands yet (the
# strips beside the towers and the north band above them on run s4), and
# every logic cell as placed. Cells that the global placement leaves on a
# macro or a blockage are left out, since legalization moves them to its
# edge.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
proc spare_blocked {x y margin} {
  foreach box $::spare_blocked {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}
set ::spare_blocked $blocked

set sample [spare_um $::env(MBE_SPARE_SAMPLE)]
set demand [dict create]
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} continue
  lassign [spare_center $inst] x y
  if {[spare_blocked $x $y 0]} continue
  dict set demand [list [expr {$x / $sample}] [expr {$y / $sample}]] 1
}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
  for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    if {![spare_blocked $x $y $halo]} { dict set demand [list [expr {$x / $sample}] [expr {$y / $sample}]] 1 }
  }
}
set places [lmap key [dict keys $demand] {
  list [expr {[lindex $key 0] * $sample + $sample / 2}] [expr {[lindex $key 1] * $sample + $sample / 2}]
}]

# Candidate cluster places lie on a grid of free places. The reach counts to
# the farthest cell of the cluster, so a candidate reaches the places within
# the rule less that cell's distance and a margin for the sampling and for
# legalization.
set cover_reach [expr {$reach - $extent - [spare_um $::env(MBE_SPARE_MARGIN)]}]
set bucket [spare_um 40]
set buckets [dict create]
set index 0
foreach place $places {
  dict lappend buckets [list [expr {[lindex $place 0] / $bucket}] [expr {[lindex $place 1] / $bucket}]] $index
  incr index
}
set step [spare_um $::env(MBE_SPARE_GRID)]
set candidates {}
set covers {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row_places {}
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[spare_free $x $y]} { lappend row_places [list $x $y] }
  }

  # the strips beside the towers are narrower than the grid
  foreach edge [list [$core xMin] [$core xMax]] {
    set place [spare_nearest_free $edge $y]
    if {[lindex $place 1] == $y && abs([lindex $place 0] - $edge) < $step * 2} { lappend row_places $place }
  }

  foreach place [lsort -unique $row_places] {
    lassign $place cx cy
    set reached {}
    for {set bx [expr {($cx - $cover_reach) / $bucket}]} {$bx <= ($cx + $cover_reach) / $bucket} {incr bx} {
      for {set by [expr {($cy - $cover_reach) / $bucket}]} {$by <= ($cy + $cover_reach) / $bucket} {incr by} {
        if {![dict exists $buckets [list $bx $by]]} continue
        foreach i [dict get $buckets [list $bx $by]] {
          lassign [lindex $places $i] px py
          if {abs($px - $cx) + abs($py - $cy) <= $cover_reach} { lappend reached $i }
        }
      }
    }
    if {[llength $reached]} {
      lappend candidates $place
      lappend covers $reached
    }
  }
}

# Clusters first on a diagonal lattice of that reach, which covers open
# ground with the fewest. A lattice point in a keep-out moves to the nearest
# free place if that is close, and is dropped otherwise. Then, greedily, the
# candidate that reaches the most places still out of reach, until none is
# left; counts are brought up to date only for the candidate on top. Places
# that no candidate reaches get a cluster at the free place nearest to them.
proc spare_reached {px py} {
  set reach $::spare_cover_reach
  set bucket $::spare_bucket
  set reached {}
  for {set bx [expr {($px - $reach) / $bucket}]} {$bx <= ($px + $reach) / $bucket} {incr bx} {
    for {set by [expr {($py - $reach) / $bucket}]} {$by <= ($py + $reach) / $bucket} {incr by} {
      if {![dict exists $::spare_buckets [list $bx $by]]} continue
      foreach i [dict get $::spare_buckets [list $bx $by]] {
        lassign [lindex $::spare_places $i] qx qy
        if {abs($qx - $px) + abs($qy - $py) <= $reach} { lappend reached $i }
      }
    }
  }
  return $reached
}

# a chosen cluster's outline, with a site and a row to spare, keeps the next
# ones off
proc spare_take {point} {
  lassign $point x y
  set width [expr {$::spare_half_width + $::spare_site_width}]
  set height [expr {$::spare_half_height + $::spare_row_height}]
  lappend ::spare_keepouts [list [expr {$x - $width}] [expr {$y - $height}] [expr {$x + $width}] [expr {$y + $height}]]
}

proc spare_cover {phase_x phase_y} {
  set reach $::spare_cover_reach
  set core $::spare_core
  set covered [lrepeat [llength $::spare_places] 0]
  set left [llength $::spare_places]
  set points {}
  set row 0
  for {set y [expr {[$core yMin] + $phase_y}]} {$y < [$core yMax]} {incr y $reach} {
    set offset [expr {$row % 2 ? $reach : 0}]
    for {set x [expr {[$core xMin] + $phase_x + $offset}]} {$x < [$core xMax] + $reach} {incr x [expr {2 * $reach}]} {
      set point [spare_nearest_free $x $y]
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) > $reach / 4} continue
      set reached [spare_reached $px $py]
      if {![llength $reached]} continue
      lappend points $point
      spare_take $point
      foreach i $reached {
        if {![lindex $covered $i]} {
          lset covered $i 1
          incr left -1
        }
      }
    }
    incr row
  }
  set lattice [llength $points]

  set gains [lmap reached $::spare_covers { llength $reached }]
  while {$left > 0} {
    set best -1
    set best_gain 0
    set position 0
    foreach gain $gains {
      if {$gain > $best_gain} { set best $position; set best_gain $gain }
      incr position
    }
    if {$best < 0} break
    set gain 0
    foreach i [lindex $::spare_covers $best] {
      if {![lindex $covered $i]} { incr gain }
    }
    if {![spare_free {*}[lindex $::spare_candidates $best]]} { set gain 0 }
    lset gains $best $gain
    if {$gain < $best_gain} continue
    lappend points [lindex $::spare_candidates $best]
    spare_take [lindex $::spare_candidates $best]
    foreach i [lindex $::spare_covers $best] {
      if {![lindex $covered $i]} {
        lset covered $i 1
        incr left -1
      }
    }
    lset gains $best 0
  }

  set index 0
  foreach place $::spare_places {
    if {![lindex $covered $index]} {
      lassign $place x y
      set point [spare_nearest_free $x $y]
      lappend points $point
      spare_take $point
      foreach i [spare_reached {*}$point] { lset covered $i 1 }
      lset covered $index 1
    }
    incr index
  }
  list $lattice $points
}

set ::spare_cover_reach $cover_reach
set ::spare_bucket $bucket
set ::spare_buckets $buckets
set ::spare_places $places
set ::spare_candidates $candidates
set ::spare_covers $covers
lassign [spare_cover [expr {$cover_reach / 2}] [expr {$cover_reach / 2}]] lattice_points points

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

# the row segment at a height that holds a span, if any
proc spare_row {y x1 x2} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} { return $row }
  }
  return ""
}

# The clusters. Gates and ties go on legal sites in the row's orientation and
# stay FIRM, so that legalization moves the cells around them and not them,
# and the reach holds as placed. The flop stays movable for the repairs.
set index 0
foreach point $points {
  lassign $point x y
  set low [odb::dbNet_create $block spare_${index}_low]
  set instances [dict create]
  set row_y [expr {[$core yMin] + (($y - $half_height - [$core yMin]) / $row_height) * $row_height}]
  foreach row $spare_rows width $row_widths {
    set cursor [expr {$x - $width / 2}]
    set segment [spare_row $row_y $cursor [expr {$cursor + $width}]]
    if {$segment ne ""} {
      set origin [[$segment getBBox] xMin]
      set cursor [expr {$origin + (($cursor - $origin) / $site_width) * $site_width}]
    }
    foreach kind $row {
      set master [$db findMaster [lindex [lsearch -inline -index 0 $spare_kinds $kind] 1]]
      set inst [odb::dbInst_create $block $master spare_${index}_$kind]
      if {$segment ne ""} { $inst setOrient [$segment getOrient] }
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus [expr {$segment ne "" && $kind ne "flop" ? "FIRM" : "PLACED"}]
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
utl::info FLW 973 [format "%d spare clusters (%d on the lattice) for %d places, %.0f um2, cover reach %.1f um" \
  $index $lattice_points [llength $places] [expr {$area / $dbu / $dbu}] [expr {double($cover_reach) / $dbu}]]

# Spare flops behind spare clock gates, so that they draw no clock power in
# operation. The clusters are split in halves across their longer extent
# until a group holds at most MBE_SPARE_GROUP flops, and each group's gate
# stands at its centre as a sink of the ungated tree. The functional enable
# comes from one spare enable register, whose D is tied low at the tie of
# the cluster nearest the core centre. A tie cell on the enable would be a
# constant to the timer, which with scan_en held at 0 stops the gated
# branches, leaves the spare flops unclocked and the scan data pins after
# them unconstrained. The test enable is scan_en, so the chains shift
# through every spare flop.
proc spare_groups {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {3 - $axis}] $members]]
  set half [expr {([llength $sorted] + 1) / 2}]
  concat [spare_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [spare_groups [lrange $sorted $half end] $limit]
}

set flops {}
for {set cluster 0} {$cluster < $index} {incr cluster} {
  lassign [lindex $points $cluster] x y
  lappend flops [list $cluster $x $y]
}
set groups [spare_groups $flops $::env(MBE_SPARE_GROUP)]

# Around the SRAMs the halves can hold clusters on both sides of a tower, so
# members are then swapped between groups while that brings them nearer to
# their groups' medoids.
proc spare_medoid {group} {
  set best ""
  foreach member $group {
    set sum 0
    foreach other $group {
      incr sum [expr {abs([lindex $other 1] - [lindex $member 1]) + abs([lindex $other 2] - [lindex $member 2])}]
    }
    if {$best eq "" || $sum < [lindex $best 0]} { set best [list $sum [lindex $member 1] [lindex $member 2]] }
  }
  lrange $best 1 2
}
proc spare_distance {member point} {
  expr {abs([lindex $member 1] - [lindex $point 0]) + abs([lindex $member 2] - [lindex $point 1])}
}
for {set pass 0} {$pass < 20} {incr pass} {
  set medoids [lmap group $groups { spare_medoid $group }]
  set swaps 0
  for {set first 0} {$first < [llength $groups]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
      set first_medoid [lindex $medoids $first]
      set second_medoid [lindex $medoids $second]
      for {set i 0} {$i < [llength [lindex $groups $first]]} {incr i} {
        for {set j 0} {$j < [llength [lindex $groups $second]]} {incr j} {
          set a [lindex $groups $first $i]
          set b [lindex $groups $second $j]
          set gain [expr {[spare_distance $a $first_medoid] + [spare_distance $b $second_medoid]
                          - [spare_distance $a $second_medoid] - [spare_distance $b $first_medoid]}]
          if {$gain > 0} {
            lset groups $first $i $b
            lset groups $second $j $a
            incr swaps
          }
        }
      }
    }
  }
  if {!$swaps} break
}

set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
foreach flop $flops {
  lassign $flop cluster x y
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster $x $y] }
}
lassign $nearest distance enable_cluster enable_x enable_y
set enable_net [odb::dbNet_create $block spare_enable_q]
set enable [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] spare_enable]
$enable setLocation [expr {$enable_x + $half_width + 2 * $site_width}] \
  [expr {$enable_y - $half_height + $row_height}]
$enable setPlacementStatus PLACED
set tie_net [$block findNet spare_${enable_cluster}_low]
$tie_net setDoNotTouch 0
[$enable findITerm D] connect $tie_net
$tie_net setDoNotTouch 1
[$enable findITerm CLK] connect $clock_net
[$enable findITerm RESET_B] connect $reset_net
[$enable findITerm SCE] connect $scan_enable
[$enable findITerm Q] connect $enable_net

# Each gate stands beside the cluster of its group from which the farthest
# member is nearest, so that a metal change can reach its enable from that
# cluster's spares.
set gate_master [$db findMaster sg13g2_slgcp_1]
set group_index 0
foreach group $groups {
  set centre ""
  foreach member $group {
    lassign $member cluster x y
    set farthest 0
    foreach other $group {
      set farthest [expr {max($farthest, abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y))}]
    }
    if {$centre eq "" || $farthest < [lindex $centre 0]} { set centre [list $farthest $x $y] }
  }
  lassign $centre farthest x y
  set gate [odb::dbInst_create $block $gate_master spare_gate_$group_index]
  $gate setLocation [expr {$x - $half_width - 2 * $site_width - [$gate_master getWidth]}] \
    [expr {$y - $half_height + $row_height}]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block spare_gclk_$group_index]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GATE] connect $enable_net
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach member $group {
    set flop [$block findInst spare_[lindex $member 0]_flop]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gated
  }
  incr group_index
}
utl::info FLW 974 "$group_index spare clock gates for $index spare flops, enable register beside cluster $enable_cluster"
