# Decap cells go into the free sites of the rows after the global route and
# its repairs, before detailed routing, where the kit's decap cells keep rule
# M1.b clean. The SRAM channels, which hold the SRAM input paths, and the
# rows at the macro pin edges get none, because the hold repair after
# routing places its buffers there. Elsewhere every free gap keeps a slot of
# MBE_DECAP_SLOT sites next to the cell before it and then after at most
# MBE_DECAP_RUN sites of decap, so that the repair finds room within a few
# microns of any cell. The fillers take the rest after routing.

proc decap_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# edge of a macro that its signal pins lie on
proc macro_pin_edge {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[tcl::mathfunc::min {*}$low] >= $middle} { return top }
  if {[tcl::mathfunc::max {*}$high] <= $middle} { return bottom }
  utl::error FLW 960 "[$inst getName]: signal pins on both long edges"
}

# the towers: macros west and east of the core's middle, south to north
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set towers [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set side [expr {[$box xMax] <= $core_middle ? "west" : "east"}]
  dict lappend towers $side [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [macro_pin_edge $inst]]
}

# keep-outs: channels between facing pin edges with their mouths, a band at
# every pin edge, tower gaps and every placement blockage
set mouth [decap_um $::env(MBE_DECAP_MOUTH)]
set pin_band [decap_um $::env(MBE_DECAP_PIN_BAND)]
set keepouts {}
foreach side {west east} {
  set tower [lsort -integer -index 0 [dict get $towers $side]]
  if {![llength $tower]} { utl::error FLW 961 "no macro in the $side tower" }
  set x1 [tcl::mathfunc::min {*}[lmap macro $tower {lindex $macro 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap macro $tower {lindex $macro 2}]]
  set outer [expr {$side eq "west" ? [list [$core xMin] [expr {$x2 + $mouth}]] : [list [expr {$x1 - $mouth}] [$core xMax]]}]
  foreach low [lrange $tower 0 end-1] high [lrange $tower 1 end] {
    lassign $low low_y1 - - low_y2 low_edge
    lassign $high high_y1 - - - high_edge
    if {$low_edge eq "top" && $high_edge eq "bottom"} {
      lappend keepouts [list channel [lindex $outer 0] $low_y2 [lindex $outer 1] $high_y1]
    } else {
      lappend keepouts [list "tower gap" $x1 $low_y2 $x2 $high_y1]
    }
  }
  foreach macro $tower {
    lassign $macro y1 mx1 mx2 y2 edge
    set band [expr {$edge eq "top" ? [list $y2 [expr {$y2 + $pin_band}]] : [list [expr {$y1 - $pin_band}] $y1]}]
    lappend keepouts [list "pin edge" [expr {$mx1 - $mouth}] [lindex $band 0] [expr {$mx2 + $mouth}] [lindex $band 1]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied sites of each row, from every placed cell
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set masters {}
foreach name $::env(MBE_DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 962 "no decap cell $name" }
  lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
set slot $::env(MBE_DECAP_SLOT)
set run $::env(MBE_DECAP_RUN)

# free gaps of a row in sites, less the keep-outs that the row touches
proc free_gaps {row cells keepouts} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x0 [$box xMin]
  set taken [lmap cell $cells {lmap x $cell {expr {$x - $x0}}}]
  foreach keepout $keepouts {
    lassign $keepout - x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin]} { lappend taken [list [expr {$x1 - $x0}] [expr {$x2 - $x0}]] }
  }
  set gaps {}
  set next 0
  set count [$row getSiteCount]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    set first [expr {max(0, $from / $site)}]
    if {$first > $next} { lappend gaps [list $next [expr {min($first, $count)}]] }
    set next [expr {max($next, ($to + $site - 1) / $site)}]
  }
  if {$next < $count} { lappend gaps [list $next $count] }
  return $gaps
}

set placed 0
set sites 0
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set cells [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  foreach gap [free_gaps $row $cells $keepouts] {
    lassign $gap first last
    set position [expr {$first + $slot}]
    while {$position < $last} {
      set end [expr {min($last, $position + $run)}]
      foreach master $masters {
        set width [expr {[$master getWidth] / $site}]
        while {$position + $width <= $end} {
          set inst [odb::dbInst_create $block $master decap_$index]
          incr index
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {[$box xMin] + $position * $site}] [$box yMin]
          $inst setPlacementStatus FIRM
          incr position $width
          incr placed
          incr sites $width
        }
      }
      set position [expr {$end + $slot}]
    }
  }
}

global_connect
set loose 0
foreach inst [$block getInsts] {
  if {![string match decap_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} { incr loose }
  }
}
if {$loose} { utl::error FLW 964 "$loose decap supply pins left unconnected" }
utl::info FLW 963 "$placed decap cells on $sites sites, [llength $keepouts] keep-outs, slots of $slot sites kept free after runs of at most $run"
check_placement -verbose
