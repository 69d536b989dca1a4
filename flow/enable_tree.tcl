# Test inputs are held by case analysis in operation, so repair leaves their
# nets alone, with every load on the port. Their trees are built here instead,
# after any buffers already on the net are taken out.

# Loads under a net through buffers and inverters, as {loads repeaters},
# each load with its polarity (1 below an odd number of inverters). A
# repeater that also drives a port is kept, as a load of the net above it.
proc tree_loads {net {inverted 0}} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out "NULL"
    if {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
      set polarity $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm Y] getNet]
      set polarity [expr {!$inverted}]
    }
    if {$out eq "NULL" || [llength [$out getBTerms]] || [$inst isDoNotTouch]} {
      lappend loads [list $iterm $inverted]
      continue
    }
    lassign [tree_loads $out $polarity] more below
    lappend loads {*}$more
    lappend repeaters $inst {*}$below
  }
  list $loads $repeaters
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of neighbours, by halving along the longer side of their box until
# each group holds the fanout or less, so that every net of a level spans a
# small area.
proc clusters {entries groups} {
  if {$groups <= 1} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set first_groups [expr {$groups / 2}]
  set split [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
  concat [clusters [lrange $sorted 0 [expr {$split - 1}]] $first_groups] \
    [clusters [lrange $sorted $split end] [expr {$groups - $first_groups}]]
}

# A balanced tree under a root net, built level by level from clusters of
# loads that lie next to each other. Loads of the inverse polarity hang on a
# tree of their own behind one inverter. A port's top buffer goes to the pin,
# and a cell's to the middle of the level below it. The new cells and the
# nets below the root get names from the prefix.
proc grow_tree {root items prefix fanout upper_fanout cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set level 0
  while {1} {
    incr level
    set cell [lindex $cells [expr {min($level, [llength $cells]) - 1}]]
    set width [expr {$level == 1 ? $fanout : $upper_fanout}]
    set top [expr {[llength $items] <= $width}]
    set entries [lmap iterm $items { concat [iterm_center $iterm] [list $iterm] }]
    set next {}
    foreach cluster [clusters $entries [expr {([llength $items] + $width - 1) / $width}]] {
      set group [lmap entry $cluster { lindex $entry 2 }]
      # Verilog keeps instances and nets in one name space, so the net that
      # a buffer drives needs a name of its own.
      set name "${prefix}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block "${prefix}_net_${level}_[llength $next]"]
      [$buffer findITerm X] connect $net
      set xs 0
      set ys 0
      foreach iterm $group {
        $iterm connect $net
        lassign [iterm_center $iterm] x y
        incr xs $x
        incr ys $y
      }
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set items $next
    if {$top} break
  }

  set top [lindex $items 0]
  $top connect $root
  set bterms [$root getBTerms]
  if {[llength $bterms]} {
    set pin [[lindex $bterms 0] getBBox]
    [$top getInst] setLocation [expr {max([[$block getCoreArea] xMin], [$pin xMin])}] [$pin yMin]
  }
  return $level
}

proc build_tree {root prefix fanout cells {upper_fanout 0}} {
  if {!$upper_fanout} { set upper_fanout $fanout }
  set db [ord::get_db]
  set block [ord::get_db_block]

  lassign [tree_loads $root] loads repeaters
  foreach inst $repeaters {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  set upright {}
  set inverse {}
  foreach entry $loads {
    lassign $entry iterm polarity
    $iterm disconnect
    if {$polarity} { lappend inverse $iterm } else { lappend upright $iterm }
  }

  set depth 0
  if {[llength $upright]} {
    set depth [grow_tree $root $upright $prefix $fanout $upper_fanout $cells]
  }
  if {[llength $inverse]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${prefix}_inverter]
    set net [odb::dbNet_create $block ${prefix}_inverse]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    set xs 0
    set ys 0
    foreach iterm $inverse {
      lassign [iterm_center $iterm] x y
      incr xs $x
      incr ys $y
    }
    $inverter setLocation [expr {$xs / [llength $inverse]}] [expr {$ys / [llength $inverse]}]
    $inverter setPlacementStatus PLACED
    set depth [expr {max($depth, 1 + [grow_tree $net $inverse ${prefix}_n $fanout $upper_fanout $cells])}]
  }
  list $depth [llength $loads] [llength $repeaters]
}

proc enable_tree {port fanout cells} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [build_tree $root ${port}_tree $fanout $cells] level sinks removed
  utl::info FLW 931 "$port: $sinks loads under a tree of $level levels, $removed earlier buffers removed"
  return $level
}

# Every other net with many loads gets the same kind of tree: the timing
# driven placement buffers them as chains, up to 21 deep on the core reset.
# Clock nets, ports and the nets of the test trees stay as they are.
proc load_trees {min_sinks fanout upper_fanout cells} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [$master getName]]} continue
    if {[regexp {^(scan_en|test_mode)_tree} [[$driver getInst] getName]]} continue
    lassign [tree_loads $net] loads repeaters
    if {[llength $loads] < $min_sinks} continue
    set clocked 0
    foreach entry $loads {
      if {[[[lindex $entry 0] getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} { lappend roots $net }
  }

  set count 0
  foreach net $roots {
    set name [$net getName]
    lassign [build_tree $net load_tree_$count $fanout $cells $upper_fanout] level sinks removed
    utl::info FLW 932 "$name: $sinks loads under load_tree_$count of $level levels, $removed earlier buffers removed"
    incr count
  }
  utl::info FLW 933 "$count nets of $min_sinks loads or more built as trees"
}
