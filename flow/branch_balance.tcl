# Gated branches of a clock balanced at their registers. The tree builder
# balances the gate inputs as sinks and builds each branch below its gate to
# a depth of its own, so a gate with few registers near the trunk ends early
# and a wide branch ends late. Each sink of the ungated tree (a gate's clock
# input or an ungated register) whose registers lie outside a common window
# is moved by the cheapest change that the timer confirms: a later or
# earlier tap on the trunk, smaller or larger buffers inside its branch, the
# gate moved to the centre of its loads, and last a buffer after the gate,
# which switches only while the gate is open. No cell goes ahead of a gate.

proc balance_scene_args {} {
  if {[info exists ::env(MBE_BALANCE_SCENE)] && $::env(MBE_BALANCE_SCENE) ne ""} {
    return [list -scene $::env(MBE_BALANCE_SCENE)]
  }
  return {}
}

# arrival of the clock's rising edge at a pin, midway between early and late
proc balance_arrival {pin clock} {
  with_output_to_variable text {report_arrival {*}[balance_scene_args] -digits 5 $pin}
  foreach {all name early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    if {$name eq $clock} { return [expr {($early + $late) / 2.0}] }
  }
  return ""
}

proc balance_pin {iterm} {
  string map {\\ ""} [$iterm getName /]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc balance_is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc balance_is_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

# flip-flops only: the scan lockup latches on the branches are clocked on
# the other edge
proc balance_is_flop {inst} {
  regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc balance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc balance_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The ungated tree of a clock port: its nets, and its sinks, each a gate's
# clock input or a register's clock pin, with the registers and buffers of
# the branch below a gate. SRAM clock pins are left out.
proc balance_walk {port} {
  set ::balance_nested {}
  set block [ord::get_db_block]
  set trunk {}
  set sinks {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend trunk $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[balance_is_buffer $inst]} {
          set out [balance_output $inst]
          if {$out ne ""} { lappend next [$out getNet] }
        } elseif {[balance_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lassign [balance_branch $inst] registers buffers
          lappend sinks [list $iterm gate $registers $buffers]
        } elseif {[balance_is_flop $inst]} {
          lappend sinks [list $iterm register [list $iterm] {}]
        }
      }
    }
    set frontier $next
  }

  # Gates inside a gated branch stay on their branch: they are moved only by
  # the buffers of their own branch.
  while {[llength $::balance_nested]} {
    set iterm [lindex $::balance_nested 0]
    set ::balance_nested [lrange $::balance_nested 1 end]
    lassign [balance_branch [$iterm getInst]] registers buffers
    lappend sinks [list $iterm nested $registers $buffers]
  }
  list $trunk $sinks
}

# registers and buffers below a gate, each buffer with its level; a gate
# inside the branch is noted as a sink of its own
proc balance_branch {gate} {
  set registers {}
  set buffers {}
  set out [balance_output $gate]
  if {$out eq ""} { return [list {} {}] }
  set frontier [list [$out getNet]]
  set level 0
  while {[llength $frontier]} {
    incr level
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[balance_is_buffer $inst]} {
          lappend buffers [list $inst $level]
          set below [balance_output $inst]
          if {$below ne ""} { lappend next [$below getNet] }
        } elseif {[balance_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend ::balance_nested $iterm
        } elseif {[balance_is_flop $inst]} {
          lappend registers $iterm
        }
      }
    }
    set frontier $next
  }
  list $registers $buffers
}

proc balance_sink_name {sink} {
  set iterm [lindex $sink 0]
  [$iterm getInst] getName
}

# low, mean and high register arrival of a sink, with the sink's correction
proc balance_measure {sink clock} {
  set values {}
  foreach iterm [lindex $sink 2] {
    set value [balance_arrival [balance_pin $iterm] $clock]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} { return {} }
  set name [string map {\\ ""} [balance_sink_name $sink]]
  set correction [expr {[dict exists $::balance_corrections $name] ? [dict get $::balance_corrections $name] : 0.0}]
  list [expr {[tcl::mathfunc::min {*}$values] + $correction}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $correction}] \
    [expr {[tcl::mathfunc::max {*}$values] + $correction}]
}

# The placement estimate misses the routed arrival of some branches by up to
# 0.06 ns either way, most of all the long branches along the macros. The
# corrections, one a sink in ns, are the sign-off arrival less the estimate
# of an earlier routed run of the same tree, less their mean; see the file's
# own first lines. A layout without a routed run behind it takes a file whose
# only entry is the word none, so that a missing or emptied file never passes
# for one without corrections.
proc balance_load_corrections {path} {
  set ::balance_corrections [dict create]
  set ::balance_corrections_path $path
  set ::balance_corrections_none 0
  if {$path eq ""} {
    utl::error FLW 966 "no corrections file is given"
  }
  if {![file exists $path]} {
    utl::error FLW 966 "no corrections file $path"
  }
  if {![file readable $path] || [catch {open $path} handle]} {
    utl::error FLW 967 "cannot read the corrections file $path"
  }
  set none 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[string trim $line] eq "none"} {
      incr none
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name value] || ![string is double -strict $value]} {
      close $handle
      utl::error FLW 964 "$path: unparsed line: $line"
    }
    dict set ::balance_corrections $name $value
  }
  close $handle
  if {$none && ($none > 1 || [dict size $::balance_corrections])} {
    utl::error FLW 969 "$path: none must be the only entry of a file without corrections"
  }
  if {!$none && ![dict size $::balance_corrections]} {
    utl::error FLW 968 "$path has no corrections and no line none"
  }
  set ::balance_corrections_none $none
  if {$none} {
    utl::info FLW 965 "no branch corrections: $path says none"
  } else {
    utl::info FLW 965 "[dict size $::balance_corrections] branch corrections from $path"
  }
}

# The corrections must fit the layout: every entry a sink of the clock's
# balance or the offset key (PORT.slow, PORT.fast) of an existing port, and
# every gated branch of the clock named, unless the file says none. A
# correction left over from another placement would otherwise move its
# branch in silence, and a branch without one would be taken at its
# uncorrected estimate.
proc balance_check_corrections {port} {
  set path $::balance_corrections_path
  if {$::balance_corrections_none} {
    utl::info FLW 957 "$port: no corrections to check against the layout"
    return
  }
  set block [ord::get_db_block]
  lassign [balance_walk $port] trunk sinks
  set kinds [dict create]
  foreach sink $sinks {
    dict set kinds [string map {\\ ""} [balance_sink_name $sink]] [lindex $sink 1]
  }

  set unknown {}
  foreach name [dict keys $::balance_corrections] {
    if {[dict exists $kinds $name]} continue
    if {[regexp {^(.+)\.(slow|fast)$} $name -> key] && [$block findBTerm $key] ne "NULL"} continue
    lappend unknown $name
  }
  if {[llength $unknown]} {
    utl::error FLW 954 "$path: entries without a sink of $port or a port in the layout:\
      [join [lrange $unknown 0 4] {, }] ([llength $unknown] in all)"
  }

  set unnamed {}
  set branches 0
  dict for {name kind} $kinds {
    if {$kind ni {gate nested}} continue
    incr branches
    if {![dict exists $::balance_corrections $name]} { lappend unnamed $name }
  }
  if {[llength $unnamed]} {
    utl::error FLW 955 "$path: gated branches of $port without an entry:\
      [join [lrange $unnamed 0 4] {, }] ([llength $unnamed] of $branches)"
  }
  utl::info FLW 956 "$port: the corrections name every one of its $branches gated branches and no other name"
}

# every sink of the clock with its registers' estimate, uncorrected, for the
# corrections of a later run
proc balance_write_survey {port path {offsets {}}} {
  set saved $::balance_corrections
  set ::balance_corrections [dict create]
  lassign [balance_survey $port $port] trunk measures
  set handle [open $path w]
  foreach entry $measures {
    lassign [lindex $entry 1] low mean high
    puts $handle [format "SINK %s %s %.5f %.5f %.5f" [string map {\\ ""} [balance_sink_name [lindex $entry 0]]] \
      [lindex $entry 0 1] $low $mean $high]
  }
  foreach {corner value} $offsets {
    puts $handle [format "OFFSET %s %.5f" $corner $value]
  }
  close $handle
  set ::balance_corrections $saved
}

# the window of the given width that needs the fewest sinks moved, with no
# register later than the latest one now
proc balance_window {measures width} {
  set lows [lmap entry $measures { lindex $entry 1 0 }]
  set highs [lmap entry $measures { lindex $entry 1 2 }]
  set latest [tcl::mathfunc::max {*}$highs]
  set best ""
  set best_cost 1e9
  for {set start [expr {$latest - $width}]} {$start > $latest - 3 * $width} {set start [expr {$start - 0.005}]} {
    set cost 0.0
    foreach entry $measures {
      lassign [lindex $entry 1] low mean high
      if {$low < $start} { set cost [expr {$cost + 1 + ($start - $low) * 10}] }
      if {$high > $start + $width} { set cost [expr {$cost + 1 + ($high - $start - $width) * 10}] }
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $start
    }
  }
  return $best
}

proc balance_sizes {} {
  list sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}

# one size step for every buffer of a branch down to the given level, or for
# the leaf buffers alone, up or down; returns an undo script or "" if nothing
# changed
proc balance_resize {sink step {deepest 99} {leaves 0}} {
  set sizes [balance_sizes]
  set undo {}
  set bottom [tcl::mathfunc::max 0 {*}[lmap entry [lindex $sink 3] { lindex $entry 1 }]]
  foreach entry [lindex $sink 3] {
    lassign $entry inst level
    if {$level > $deepest || ($leaves && $level < $bottom)} continue
    set master [[$inst getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index < 0} continue
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $sizes]} continue
    replace_cell [get_cells [$inst getName]] [lindex $sizes $next]
    lappend undo [list replace_cell [get_cells [$inst getName]] $master]
  }
  return $undo
}

# the trunk net whose driver's arrival, with the wire to the sink, comes
# nearest the aim, among nets within reach with room under the fanout limit
proc balance_retap {sink aim clock taps reach} {
  set iterm [lindex $sink 0]
  set current [$iterm getNet]
  set now [balance_arrival [balance_pin $iterm] $clock]
  lassign [balance_centre [$iterm getInst]] x y
  set best ""
  set best_error [expr {abs($now - $aim) - 0.015}]
  foreach tap $taps {
    lassign $tap net arrival tx ty
    if {$net eq $current || [balance_fanout $net] >= 8} continue
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance > $reach} continue
    set estimate [expr {$arrival + 0.03 + $distance / 4000.0}]
    set error [expr {abs($estimate - $aim)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq ""} { return "" }
  $iterm connect $best
  return [list [list $iterm connect $current]]
}

# the gate to the centre of its first loads
proc balance_centre_gate {sink} {
  set gate [[lindex $sink 0] getInst]
  set out [balance_output $gate]
  if {$out eq ""} { return "" }
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [balance_centre [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { return "" }
  lassign [balance_centre $gate] gx gy
  set dx [expr {$xs / $count - $gx}]
  set dy [expr {$ys / $count - $gy}]
  if {abs($dx) + abs($dy) < 20} { return "" }
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$gate getLocation] ox oy
  $gate setLocation [expr {round($ox + $dx * $dbu)}] [expr {round($oy + $dy * $dbu)}]
  return [list [list $gate setLocation $ox $oy]]
}

# a buffer between a gate and its branch
proc balance_buffer_after {sink master} {
  set block [ord::get_db_block]
  set gate [[lindex $sink 0] getInst]
  set out [balance_output $gate]
  if {$out eq ""} { return "" }
  set name "clock_balance_$::balance_count"
  incr ::balance_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set branch [$out getNet]
  $out connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::balance_added $name
  return [list [list balance_remove_buffer $buffer $out $branch $net]]
}

# a buffer ahead of a register on the trunk, which switches on every edge
proc balance_buffer_before {sink master} {
  set block [ord::get_db_block]
  set iterm [lindex $sink 0]
  set register [$iterm getInst]
  set trunk [$iterm getNet]
  set name "clock_balance_$::balance_count"
  incr ::balance_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::balance_added $name
  return [list [list balance_remove_before $buffer $iterm $trunk $net]]
}

proc balance_remove_before {buffer iterm trunk net} {
  $iterm connect $trunk
  [$buffer findITerm X] disconnect
  [$buffer findITerm A] disconnect
  set ::balance_added [lsearch -all -inline -not -exact $::balance_added [$buffer getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# a gate inside a branch moved one buffer level up its branch
proc balance_lift {sink} {
  set iterm [lindex $sink 0]
  set current [$iterm getNet]
  set driver [balance_driver $current]
  if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} { return "" }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [balance_fanout $upper] >= 8} { return "" }
  set above [balance_driver $upper]
  if {$above eq ""} { return "" }
  lassign [balance_centre [$iterm getInst]] x y
  lassign [balance_centre [$above getInst]] ux uy
  if {abs($x - $ux) + abs($y - $uy) > 150} { return "" }
  $iterm connect $upper
  return [list [list $iterm connect $current]]
}

# the trunk buffer that drives a sink one size larger
proc balance_drive {sink} {
  set driver [balance_driver [[lindex $sink 0] getNet]]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![balance_is_buffer $inst] || [regexp {_clock_(buffer|relay)$} [$inst getName]]} { return "" }
  set sizes [balance_sizes]
  set master [[$inst getMaster] getName]
  set index [lsearch $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
  replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$index + 1}]]
  return [list [list replace_cell [get_cells [$inst getName]] $master]]
}

proc balance_remove_buffer {buffer out branch net} {
  [$buffer findITerm X] disconnect
  [$buffer findITerm A] disconnect
  $out connect $branch
  set ::balance_added [lsearch -all -inline -not -exact $::balance_added [$buffer getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc balance_taps {trunk clock} {
  set taps {}
  foreach net $trunk {
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} continue
    if {[regexp {_clock_(buffer|relay)$} [[$driver getInst] getName]]} continue
    set arrival [balance_arrival [balance_pin $driver] $clock]
    if {$arrival eq ""} continue
    lappend taps [list $net $arrival {*}[balance_centre [$driver getInst]]]
  }
  return $taps
}

# Each sink outside the window takes the next change on its list, one sink
# at a time. The change stays only if the registers of all sinks then lie
# less far outside the window in all than before, since a change can also
# move the sinks around its own: a gate lifted onto its parent's upper net
# delayed the parent by 0.29 ns (run m10). Rounds repeat until every sink is
# inside or has tried its whole list.
proc balance_branches {port width rounds reach} {
  if {![info exists ::balance_count]} {
    set ::balance_count 0
    set ::balance_added {}
  }
  if {![info exists ::balance_corrections]} { set ::balance_corrections [dict create] }
  set clock $port
  set tried [dict create]
  set plans {
    gate {{downsize retap after} {retap leaves centre drive upsize}}
    nested {{downsize after} {lift leaves centre upsize}}
    register {{retap delay} {retap drive}}
  }
  lassign [balance_survey $port $clock] trunk measures
  set start [balance_window $measures $width]
  set ::balance_start $start
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set lows [lmap entry $measures { lindex $entry 1 0 }]
    set highs [lmap entry $measures { lindex $entry 1 2 }]
    set outside {}
    foreach entry $measures {
      set miss [balance_miss [lindex $entry 1] $start $width]
      if {$miss > 0} { lappend outside [list [balance_sink_name [lindex $entry 0]] $miss] }
    }
    utl::info FLW 960 [format "%s round %d: %d sinks, registers %.3f to %.3f ns (%.3f), window %.3f to %.3f, %d outside" \
      $port $round [llength $measures] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
      [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}] $start [expr {$start + $width}] \
      [llength $outside]]
    if {![llength $outside]} break

    set progress 0
    foreach item [lsort -real -decreasing -index 1 $outside] {
      lassign $item name
      set entry ""
      foreach candidate $measures {
        if {[balance_sink_name [lindex $candidate 0]] eq $name} { set entry $candidate }
      }
      if {$entry eq ""} continue
      lassign $entry sink measure
      lassign $measure low mean high
      if {[balance_miss $measure $start $width] <= 0} continue
      set shift [expr {$low < $start ? $start - $low + 0.01 : $start + $width - $high - 0.01}]
      set plan [lindex [dict get $plans [lindex $sink 1]] [expr {$shift > 0 ? 0 : 1}]]
      set step [expr {[dict exists $tried $name] ? [dict get $tried $name] : 0}]
      set undo ""
      set label ""
      set entry_arrival [balance_arrival [balance_pin [lindex $sink 0]] $clock]
      while {$undo eq "" && $step < [llength $plan]} {
        set label [lindex $plan $step]
        incr step
        switch $label {
          downsize { set undo [balance_resize $sink -1 1] }
          upsize { set undo [balance_resize $sink 1] }
          leaves { set undo [balance_resize $sink 1 99 1] }
          retap {
            set taps [balance_taps $trunk $clock]
            set undo [balance_retap $sink [expr {$entry_arrival + $shift}] $clock $taps $reach]
          }
          centre { set undo [balance_centre_gate $sink] }
          after { set undo [balance_buffer_after $sink sg13g2_buf_2] }
          delay {
            if {[llength $::balance_added] < $::env(MBE_BALANCE_MAX_CELLS)} {
              set undo [balance_buffer_before $sink sg13g2_buf_1]
            }
          }
          drive { set undo [balance_drive $sink] }
          lift { set undo [balance_lift $sink] }
        }
      }
      dict set tried $name $step
      if {$undo eq ""} continue
      incr progress

      set before [balance_total_miss $measures $start $width]
      lassign [balance_survey $port $clock] next_trunk next_measures
      set after [balance_total_miss $next_measures $start $width]
      if {$after < $before - 0.001} {
        set trunk $next_trunk
        set measures $next_measures
        incr kept
        utl::info FLW 962 [format "%s: %s for %+.3f ns kept, %.3f ns outside in all, was %.3f" $name $label $shift $after $before]
      } else {
        foreach command [lreverse $undo] { {*}$command }
        utl::info FLW 961 [format "%s: %s for %+.3f ns taken back, %.3f ns outside in all, was %.3f" $name $label $shift $after $before]
        # the walk holds the cells of the change, so it is made again
        lassign [balance_survey $port $clock] trunk measures
      }
    }
    detailed_placement
    lassign [balance_survey $port $clock] trunk measures
    if {!$progress} break
  }
  utl::info FLW 963 [format "%s: %d changes kept, %d balance buffers added: %s" $port $kept [llength $::balance_added] \
    $::balance_added]
}

proc balance_survey {port clock} {
  estimate_parasitics -placement
  lassign [balance_walk $port] trunk sinks
  set measures {}
  foreach sink $sinks {
    set measure [balance_measure $sink $clock]
    if {[llength $measure]} { lappend measures [list $sink $measure] }
  }
  list $trunk $measures
}

proc balance_total_miss {measures start width} {
  set total 0.0
  foreach entry $measures {
    set total [expr {$total + [balance_miss [lindex $entry 1] $start $width]}]
  }
  return $total
}

proc lreverse_pairs {pairs} {
  set reversed {}
  foreach {name change} $pairs {
    set reversed [linsert $reversed 0 $name $change]
  }
  return $reversed
}

proc balance_miss {measure start width} {
  lassign $measure low mean high
  expr {max(0.0, $start - $low) + max(0.0, $high - $start - $width)}
}
