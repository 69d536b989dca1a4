# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the
# net of the built tree whose arrival at the slow corner puts the pin about
# MBE_SRAM_CLOCK_LEAD ahead of the mean register arrival. The lead gives the
# SRAM inputs their hold time and the read path its margin.

# early and late arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc mean_register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
    set arrival [clock_arrival [get_full_name $pin] $scene]
    if {![llength $arrival]} continue
    set total [expr {$total + [tcl::mathop::+ {*}$arrival] / 2.0}]
    incr count
  }
  expr {$total / $count}
}

proc is_clock_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# nets of the ungated tree that carry the clock upright, with their drivers
proc upright_tree_nets {root} {
  set found {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_repeater $inst]} continue
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set polarity [expr {$inverted ^ $flip}]
          if {!$polarity} { lappend found [list [$out getNet] $out] }
          lappend next [list [$out getNet] $polarity]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  if {[$iterm getInst] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc fanout_of {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}


proc sram_is_flop {inst} {
  regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]
}

# registers that a macro's outputs reach, and registers that reach its
# inputs, through combinational cells alone
proc sram_own_registers {inst} {
  set found {}
  foreach direction {capture launch} {
    set registers [dict create]
    set seen [dict create]
    set frontier {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match A_BIST* $name] || $name in {A_CLK A_DLY} || [$iterm getNet] eq "NULL"} continue
      if {$direction eq "capture" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend frontier [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "capture" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set cell [$iterm getInst]
          if {[[$cell getMaster] isBlock]} continue
          if {[sram_is_flop $cell]} {
            dict set registers [$cell getName] 1
            continue
          }
          foreach other [$cell getITerms] {
            if {[$other getNet] eq "NULL"} continue
            if {$direction eq "capture" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
    lappend found [lmap name [dict keys $registers] { string map {\\ ""} $name }]
  }
  return $found
}

proc sram_register_mean {names scene} {
  set values {}
  foreach name $names {
    set arrival [clock_arrival "$name/CLK" $scene]
    if {[llength $arrival]} { lappend values [expr {[tcl::mathop::+ {*}$arrival] / 2.0}] }
  }
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# each macro's clock lead over its own capture and input registers at the
# slow corner; the macros whose leads fell below those of MBE_SRAM_LEADS are
# returned as {macro capture_lead input_lead aim}, the aim being the latest
# clock arrival that keeps both leads, less the margin
proc sram_leads {} {
  set rows {}
  foreach entry $::sram_clock_pins {
    lassign $entry name
    set inst [[ord::get_db_block] findInst $name]
    lassign [sram_own_registers $inst] capture launch
    if {![llength $capture] || ![llength $launch]} {
      utl::error FLW 946 "$name: no capture or no input register found"
    }
    set clock [lindex [clock_arrival "$name/A_CLK" slow] 1]
    set capture_mean [sram_register_mean $capture slow]
    set launch_mean [sram_register_mean $launch slow]
    set key [sram_key $name]
    set aim ""
    if {[dict exists $::sram_lead_floor $key]} {
      lassign [dict get $::sram_lead_floor $key] capture_floor launch_floor
      set aim [expr {min($capture_mean - $capture_floor, $launch_mean - $launch_floor) - $::env(MBE_SRAM_LEAD_MARGIN)}]
    }
    if {$aim ne "" && $clock > $aim + $::env(MBE_SRAM_LEAD_MARGIN)} {
      lappend rows [list $name [expr {$capture_mean - $clock}] [expr {$launch_mean - $clock}] $aim]
    }
    utl::info FLW 947 [format "%s: clock %.3f ns, lead %.3f over %d capture and %.3f over %d input registers%s" \
      $name $clock [expr {$capture_mean - $clock}] [llength $capture] [expr {$launch_mean - $clock}] [llength $launch] \
      [expr {$aim eq "" ? "" : [format ", aim %.3f" $aim]}]]
  }
  return $rows
}

# Aims for the SRAM clocks before the balance: each macro's own capture and
# input registers are expected to end inside the balance window, so their
# means now are clamped into it, and the aim keeps both leads of
# MBE_SRAM_LEADS over them, less the margin. The clocks are hung once, before
# the balance, because a tap moved afterwards loads the trunk and shifts
# every branch below it.
proc sram_planned_aims {start width} {
  set rows {}
  set low [expr {$start + 0.03}]
  set high [expr {$start + $width - 0.03}]
  foreach entry $::sram_clock_pins {
    lassign $entry name
    set inst [[ord::get_db_block] findInst $name]
    lassign [sram_own_registers $inst] capture launch
    if {![llength $capture] || ![llength $launch]} {
      utl::error FLW 946 "$name: no capture or no input register found"
    }
    set key [sram_key $name]
    if {![dict exists $::sram_lead_floor $key]} {
      utl::error FLW 948 "$name: no lead in MBE_SRAM_LEADS for $key"
    }
    lassign [dict get $::sram_lead_floor $key] capture_floor launch_floor
    set capture_mean [expr {min($high, max($low, [sram_register_mean $capture slow]))}]
    set launch_mean [expr {min($high, max($low, [sram_register_mean $launch slow]))}]
    set aim [expr {min($capture_mean - $capture_floor, $launch_mean - $launch_floor) - $::env(MBE_SRAM_LEAD_MARGIN)}]
    utl::info FLW 949 [format "%s: capture and input registers expected at %.3f and %.3f ns, clock aim %.3f ns" \
      $name $capture_mean $launch_mean $aim]
    lappend rows [list $name "" "" $aim]
  }
  return $rows
}

# u_pass0.u_history.g_bank[1].u_scheduler.u_sram.u_macro -> pass0.history1
proc sram_key {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {u_(pass\d)\.u_(history|sumstore)\.g_(?:bank|macro)\[(\d)\]} $name -> pass unit index]} {
    return "$pass.$unit$index"
  }
  return $name
}

proc sram_lead_floors {} {
  set ::sram_lead_floor [dict create]
  foreach {key capture launch} $::env(MBE_SRAM_LEADS) {
    dict set ::sram_lead_floor $key [list $capture $launch]
  }
}

# the trunk net that an SRAM clock hangs on, through its relay if it has one
proc sram_tap_of {name} {
  set block [ord::get_db_block]
  set relay [$block findInst "${name}_clock_relay"]
  if {$relay ne "NULL"} { return [[$relay findITerm A] getNet] }
  [[$block findInst "${name}_clock_buffer"] findITerm A] getNet
}

# An SRAM clock hung on a net within the relay distance has one buffer beside
# the macro. A farther net gets a relay buffer beside its driver as well, so
# that the trunk carries one buffer input and not millimetres of wire, which
# slowed every branch below a top net by 0.45 ns (run m9).
proc sram_connect {name net relay tx ty cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [$block findInst "${name}_clock_buffer"]
  set input [$buffer findITerm A]
  set existing [$block findInst "${name}_clock_relay"]
  if {$relay} {
    if {$existing eq "NULL"} {
      set existing [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_clock_relay"]
      set relay_net [odb::dbNet_create $block "${name}_clock_relay_net"]
      $relay_net setSigType CLOCK
      [$existing findITerm X] connect $relay_net
      $input connect $relay_net
      $existing setPlacementStatus PLACED
    }
    $existing setLocation [expr {round($tx * $dbu)}] [expr {round($ty * $dbu)}]
    [$existing findITerm A] connect $net
  } else {
    if {$existing ne "NULL"} {
      set relay_net [[$existing findITerm X] getNet]
      [$existing findITerm A] disconnect
      [$existing findITerm X] disconnect
      odb::dbInst_destroy $existing
      odb::dbNet_destroy $relay_net
    }
    $input connect $net
  }
}

proc hang_sram_clocks {lead buffer_cell {aims {}}} {
  set pins $::sram_clock_pins
  if {[llength $aims]} {
    set pins [lmap entry $::sram_clock_pins {
      expr {[lsearch -index 0 -exact $aims [lindex $entry 0]] >= 0 ? $entry : [continue]}
    }]
  }
  if {![llength $pins]} return
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach $::env(MBE_SRAM_RELAY_DISTANCE)
  estimate_parasitics -placement
  set mean [mean_register_arrival clk slow]
  set target [expr {$mean - $lead}]
  utl::info FLW 942 [format "clk: mean register arrival %.3f ns at the slow corner, SRAM clock aim %.3f ns" $mean $target]

  set root [$block findNet [lindex $::sram_clock_pins 0 1]]
  set taps {}
  foreach entry [upright_tree_nets $root] {
    lassign $entry net driver
    # the SRAM clock nets themselves are no taps
    if {[regexp {_clock_(buffer|relay)$} [[$driver getInst] getName]]} continue
    set arrival [clock_arrival [get_full_name [get_pins [$driver getName]]] slow]
    if {![llength $arrival]} continue
    lappend taps [list $net [lindex $arrival 1] {*}[iterm_location $driver]]
  }
  utl::info FLW 943 "[llength $taps] upright nets of the clk tree to hang the SRAM clocks on"

  # The buffer beside the macro and its wire add about 0.25 ns at the slow
  # corner and about 0.1 ns for every 500 um from the tap; with a relay the
  # two buffers add about 0.4 ns and the wire, driven by the relay, about
  # 0.1 ns a millimetre. A few more rounds correct each pin by its measured
  # miss, and each pin keeps the tap that came nearest.
  set offsets [dict create]
  set nearest [dict create]
  set targets [dict create]
  foreach entry $pins {
    dict set offsets [lindex $entry 0] 0.0
    dict set targets [lindex $entry 0] $target
  }
  foreach row $aims {
    lassign $row name capture_lead launch_lead aim
    if {$aim ne ""} { dict set targets $name $aim }
  }
  set choice [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set moved 0
    foreach entry $pins {
      lassign $entry name
      set inst [$block findInst $name]
      set pin [$inst findITerm A_CLK]
      lassign [iterm_location $pin] px py
      if {$round > 1} {
        set at [lindex [clock_arrival "$name/A_CLK" slow] 1]
        set miss [expr {$at - [dict get $targets $name]}]
        if {![dict exists $nearest $name] || [sram_miss_cost $miss] < [sram_miss_cost [lindex [dict get $nearest $name] 1]]} {
          dict set nearest $name [list [dict get $choice $name] $miss]
        }
        if {$miss <= 0.02 && $miss > -0.08} continue
        dict set offsets $name [expr {max(-0.2, min(0.2, [dict get $offsets $name] + $miss))}]
      }
      set best ""
      set best_cost 1e9
      set current [expr {$round > 1 ? [sram_tap_of $name] : ""}]
      foreach tap $taps {
        lassign $tap net arrival tx ty
        # the library's fanout limit of 8 holds on the tap nets too
        if {$net ne $current && [fanout_of $net] >= 8} continue
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        set relay [expr {$distance > $reach}]
        if {$relay} {
          set estimate [expr {$arrival + 0.4 + $distance / 10000.0 + [dict get $offsets $name]}]
        } else {
          set estimate [expr {$arrival + 0.25 + $distance / 5000.0 + [dict get $offsets $name]}]
        }
        # a clock later than its aim costs the macro its lead, and one
        # earlier only input setup time, of which the macros have plenty
        set error [expr {$estimate - [dict get $targets $name]}]
        set cost [expr {($error > 0 ? 4 * $error : -$error) + $distance / 10000.0 + ($relay ? 0.02 : 0.0)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $relay $tx $ty]
        }
      }
      if {[$block findInst "${name}_clock_buffer"] eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_clock_buffer"]
        set sram_net [odb::dbNet_create $block "${name}_clock"]
        $sram_net setSigType CLOCK
        [$buffer findITerm X] connect $sram_net
        $pin connect $sram_net
        $buffer setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        $buffer setPlacementStatus PLACED
      }
      if {![dict exists $choice $name] || [dict get $choice $name] ne $best} {
        sram_connect $name {*}$best $buffer_cell
        dict set choice $name $best
        incr moved
      }
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$moved} break
  }
  dict for {name entry} $nearest {
    set best [lindex $entry 0]
    if {[dict get $choice $name] ne $best && ([fanout_of [lindex $best 0]] < 8 || [sram_tap_of $name] eq [lindex $best 0])} {
      sram_connect $name {*}$best $buffer_cell
      dict set choice $name $best
    }
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $pins {
    lassign $entry name
    set at [clock_arrival "$name/A_CLK" slow]
    utl::info FLW 944 [format "%s/A_CLK on %s%s: %.3f ns, aim %.3f ns" $name [[sram_tap_of $name] getName] \
      [expr {[lindex [dict get $choice $name] 1] ? " with a relay" : ""}] [lindex $at 1] [dict get $targets $name]]
  }
}

# a late miss counts four times an early one when the nearest tap is kept
proc sram_miss_cost {miss} {
  expr {$miss > 0 ? 4 * $miss : -$miss}
}

# hold at the SRAM inputs that no tie cell holds, at each corner
proc report_sram_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {[string match A_BIST* $name] || $name in {A_CLK A_DLY}} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { lappend pins [string map {\\ ""} "[$inst getName]/$name"] }
    }
  }
  set ::sram_input_pins [get_pins $pins]
  foreach scene {slow fast} {
    with_output_to_variable text "report_checks -scenes $scene -path_delay min -to \$::sram_input_pins -group_path_count 100000 -endpoint_path_count 1 -format end"
    set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text]
    set values [lmap {match slack} $slacks { set slack }]
    set failing [llength [lmap value $values { if {$value < 0} { set value } else continue }]]
    utl::info FLW 945 [format "SRAM input hold, %s corner: %d pins, worst %.3f ns, %d failing" \
      $scene [llength $values] [tcl::mathfunc::min {*}$values] $failing]
  }
}
