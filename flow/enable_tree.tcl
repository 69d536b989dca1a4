# Test inputs are held by case analysis in operation, so repair leaves their
# nets alone, with every load on the port. Their trees are built here instead,
# after any buffers already on the net are taken out.

# Loads under a net through buffers and inverters, as {ok sinks repeaters}.
# A load that takes the inverse is logic: where it hangs below an odd number
# of inverters, its branch is kept whole from the last point of true polarity.
proc tree_sinks {net {inverted 0}} {
  set sinks {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [branch $iterm $inverted] ok more below
    if {$ok} {
      lappend sinks {*}$more
      lappend repeaters {*}$below
    } elseif {!$inverted} {
      lappend sinks $iterm
    } else {
      return [list 0 {} {}]
    }
  }
  list 1 $sinks $repeaters
}

proc branch {iterm inverted} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    set out [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_inv_* $master]} {
    set out [[$inst findITerm Y] getNet]
    set inverted [expr {!$inverted}]
  } else {
    return [list [expr {!$inverted}] [list $iterm] {}]
  }
  if {$out eq "NULL" || [llength [$out getBTerms]]} { return [list 0 {} {}] }
  lassign [tree_sinks $out $inverted] ok sinks repeaters
  list $ok $sinks [linsert $repeaters 0 $inst]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc enable_tree {port fanout cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set root [[$block findBTerm $port] getNet]

  lassign [tree_sinks $root] ok sinks repeaters
  foreach inst $repeaters {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  set level 0
  set items $sinks
  while {1} {
    incr level
    set cell [lindex $cells [expr {min($level, [llength $cells]) - 1}]]
    set top [expr {[llength $items] <= $fanout}]
    set band [expr {round(30.0 * $dbu * (2 ** ($level - 1)))}]
    set ordered [serpentine $items $band]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      # Verilog keeps instances and nets in one name space, so the net that
      # a buffer drives needs a name of its own.
      set name "${port}_tree_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block "${port}_tree_net_${level}_[llength $next]"]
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

  # the single top buffer is the port buffer
  set top [lindex $items 0]
  $top connect $root
  set pin [[$block findBTerm $port] getBBox]
  [$top getInst] setLocation [expr {max([[$block getCoreArea] xMin], [$pin xMin])}] [$pin yMin]

  utl::info FLW 931 "$port: [llength $sinks] loads under a tree of $level levels, [llength $repeaters] earlier buffers removed"
  return $level
}
