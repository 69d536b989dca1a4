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

proc hang_sram_clocks {lead buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  estimate_parasitics -placement
  set mean [mean_register_arrival clk slow]
  set target [expr {$mean - $lead}]
  utl::info FLW 942 [format "clk: mean register arrival %.3f ns at the slow corner, SRAM clock aim %.3f ns" $mean $target]

  set root [$block findNet [lindex $::sram_clock_pins 0 1]]
  set taps {}
  foreach entry [upright_tree_nets $root] {
    lassign $entry net driver
    set arrival [clock_arrival [get_full_name [get_pins [$driver getName]]] slow]
    if {![llength $arrival]} continue
    lappend taps [list $net [lindex $arrival 1] {*}[iterm_location $driver]]
  }
  utl::info FLW 943 "[llength $taps] upright nets of the clk tree to hang the SRAM clocks on"

  # The new buffer and its wire add about 0.25 ns at the slow corner, and
  # about 0.1 ns for every 500 um from the tap. Far taps also cost skew. A
  # few more rounds correct each pin by its measured miss, and each pin keeps
  # the tap that came nearest.
  set offsets [dict create]
  set nearest [dict create]
  set buffers [dict create]
  foreach entry $::sram_clock_pins {
    dict set offsets [lindex $entry 0] 0.0
  }
  for {set round 1} {$round <= 5} {incr round} {
    set moved 0
    foreach entry $::sram_clock_pins {
      lassign $entry name
      set inst [$block findInst $name]
      set pin [$inst findITerm A_CLK]
      lassign [iterm_location $pin] px py
      if {$round > 1} {
        set at [lindex [clock_arrival "$name/A_CLK" slow] 1]
        set miss [expr {$at - $target}]
        set tap [[[dict get $buffers $name] findITerm A] getNet]
        if {![dict exists $nearest $name] || abs($miss) < abs([lindex [dict get $nearest $name] 1])} {
          dict set nearest $name [list $tap $miss]
        }
        if {abs($miss) < 0.05} continue
        dict set offsets $name [expr {[dict get $offsets $name] + $miss}]
      }
      set best ""
      set best_cost 1e9
      set current [expr {[dict exists $buffers $name] ? [[[dict get $buffers $name] findITerm A] getNet] : ""}]
      foreach tap $taps {
        lassign $tap net arrival tx ty
        # the library's fanout limit of 8 holds on the tap nets too
        if {$net ne $current && [fanout_of $net] >= 8} continue
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        set estimate [expr {$arrival + 0.25 + $distance / 5000.0 + [dict get $offsets $name]}]
        set cost [expr {abs($estimate - $target) + $distance / 5000.0}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $tap
        }
      }
      set net [lindex $best 0]
      if {![dict exists $buffers $name]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_clock_buffer"]
        set sram_net [odb::dbNet_create $block "${name}_clock"]
        $sram_net setSigType CLOCK
        [$buffer findITerm X] connect $sram_net
        $pin connect $sram_net
        $buffer setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        $buffer setPlacementStatus PLACED
        dict set buffers $name $buffer
      }
      set input [[dict get $buffers $name] findITerm A]
      if {[$input getNet] ne $net} {
        $input connect $net
        incr moved
      }
    }
    if {$round == 1} { detailed_placement }
    estimate_parasitics -placement
    if {!$moved} break
  }
  dict for {name entry} $nearest {
    set input [[dict get $buffers $name] findITerm A]
    set tap [lindex $entry 0]
    if {[$input getNet] ne $tap && [fanout_of $tap] < 8} { $input connect $tap }
  }
  estimate_parasitics -placement

  foreach entry $::sram_clock_pins {
    lassign $entry name
    set tap [[[[dict get $buffers $name] findITerm A] getNet] getName]
    set at [clock_arrival "$name/A_CLK" slow]
    utl::info FLW 944 [format "%s/A_CLK on %s: %.3f ns, %.3f ns before the registers" \
      $name $tap [lindex $at 1] [expr {$mean - [lindex $at 1]}]]
  }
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
