# Delay at the root of a clock so that its registers are clocked with those
# of a reference clock at the slow and at the fast corner. Delay cells and
# buffers scale differently between the corners, so each cell is judged at
# both before it stays.

proc offset_mean {clock scene {sample 1}} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
    if {[incr index] % $sample} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
    if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} { utl::error FLW 970 "no register arrival of $clock at the $scene corner" }
  expr {$total / $count}
}

# the offset at each corner with the correction of an earlier routed run
# (balance_corrections.txt, entries PORT.slow and PORT.fast)
proc offset_now {port reference} {
  estimate_parasitics -placement
  set offsets {}
  foreach scene {slow fast} {
    set key $port.$scene
    set correction [expr {[dict exists $::balance_corrections $key] ? [dict get $::balance_corrections $key] : 0.0}]
    lappend offsets [expr {[offset_mean $port $scene] - [offset_mean $reference $scene 8] + $correction}]
  }
  return $offsets
}

proc offset_insert {port root cell count} {
  set block [ord::get_db_block]
  set pin [[lindex [[[$block findBTerm $port] getNet] getBTerms] 0] getBBox]
  set name "${port}_delay_$count"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net
  $inst setLocation [expr {max([[$block getCoreArea] xMin], [$pin xMin])}] [$pin yMin]
  $inst setPlacementStatus PLACED
  list $inst $net
}

proc offset_remove {inst net root} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { $iterm connect $root }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# the larger of the two offsets, the slow one beyond its tolerance counted
# double so that the slow mean comes first
proc offset_cost {slow fast tolerance} {
  expr {max(abs($slow) + max(0.0, abs($slow) - $tolerance), abs($fast))}
}

# Cells in series between the port and the tree: each step tries every
# cell of the list and keeps the one that leaves the offsets smallest at
# both corners, until no cell makes them smaller.
proc delay_clock_root {port reference cells tolerance} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [offset_now $port $reference] slow fast
  utl::info FLW 971 [format "%s: register mean less %s's %+.3f ns slow, %+.3f ns fast" $port $reference $slow $fast]
  set added {}
  set count 0
  while {$count < 12} {
    set cost [offset_cost $slow $fast $tolerance]
    set best ""
    foreach cell $cells {
      lassign [offset_insert $port $root $cell $count] inst net
      lassign [offset_now $port $reference] trial_slow trial_fast
      offset_remove $inst $net $root
      set trial [offset_cost $trial_slow $trial_fast $tolerance]
      if {$trial < $cost - 0.005} {
        set cost $trial
        set best $cell
      }
    }
    if {$best eq ""} break
    lassign [offset_insert $port $root $best $count] inst net
    set root $net
    lappend added "[$inst getName] ($best)"
    incr count
    lassign [offset_now $port $reference] slow fast
  }
  detailed_placement
  lassign [offset_now $port $reference] slow fast
  utl::info FLW 972 [format "%s: %d cells at the root (%s), register mean less %s's %+.3f ns slow, %+.3f ns fast" \
    $port [llength $added] [join $added ", "] $reference $slow $fast]
  set ::offset_uncorrected {}
  foreach scene {slow fast} value [list $slow $fast] {
    set key $port.$scene
    set correction [expr {[dict exists $::balance_corrections $key] ? [dict get $::balance_corrections $key] : 0.0}]
    lappend ::offset_uncorrected $scene [expr {$value - $correction}]
  }
}

# Every chain of up to the given number of cells from the list, each tried
# between the port and the tree, keeping the one that leaves the offsets
# smallest at both corners. The step-by-step choice above can stop at one
# large cell where two small ones would land closer.
proc delay_clock_root_search {port reference cells tolerance length} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [offset_now $port $reference] slow fast
  utl::info FLW 971 [format "%s: register mean less %s's %+.3f ns slow, %+.3f ns fast" $port $reference $slow $fast]
  set chains {{}}
  set frontier {{}}
  for {set size 1} {$size <= $length} {incr size} {
    set next {}
    foreach chain $frontier {
      set first [expr {[llength $chain] ? [lsearch -exact $cells [lindex $chain end]] : 0}]
      foreach cell [lrange $cells $first end] { lappend next [concat $chain [list $cell]] }
    }
    lappend chains {*}$next
    set frontier $next
  }
  set best {}
  set best_cost [offset_cost $slow $fast $tolerance]
  foreach chain $chains {
    if {![llength $chain]} continue
    set net $root
    set placed {}
    set count 0
    foreach cell $chain {
      lassign [offset_insert $port $net $cell $count] inst out
      lappend placed [list $inst $out $net]
      set net $out
      incr count
    }
    lassign [offset_now $port $reference] trial_slow trial_fast
    foreach item [lreverse $placed] { offset_remove {*}$item }
    set trial [offset_cost $trial_slow $trial_fast $tolerance]
    if {$trial < $best_cost - 0.005} {
      set best_cost $trial
      set best $chain
    }
  }
  set added {}
  set count 0
  foreach cell $best {
    lassign [offset_insert $port $root $cell $count] inst net
    set root $net
    lappend added "[$inst getName] ($cell)"
    incr count
  }
  detailed_placement
  lassign [offset_now $port $reference] slow fast
  utl::info FLW 972 [format "%s: %d cells at the root (%s), register mean less %s's %+.3f ns slow, %+.3f ns fast" \
    $port [llength $added] [join $added ", "] $reference $slow $fast]
  set ::offset_uncorrected {}
  foreach scene {slow fast} value [list $slow $fast] {
    set key $port.$scene
    set correction [expr {[dict exists $::balance_corrections $key] ? [dict get $::balance_corrections $key] : 0.0}]
    lappend ::offset_uncorrected $scene [expr {$value - $correction}]
  }
}
