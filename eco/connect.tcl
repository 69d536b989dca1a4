# The new cells of the ECO come from the patched netlist with their functional
# connections. Here they get what the layout adds to a netlist: clock taps,
# clock buffers under the new gates, loads spread over the reset and scan
# enable trees, and places on the scan chains. Sourced after the netlist
# change, with the new cells at their first, unlegalized places.

source $::env(MBE_FLOW)/sram_clock.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the net at the start of a chain of buffers and inverters, and the parity
proc tree_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return [list $net $parity] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [list $net $parity] }
    if {[string match sg13g2_inv_* $master]} { set parity [expr {!$parity}] }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

proc place_at {inst place} {
  $inst setLocation [expr {round([lindex $place 0] * $::dbu)}] [expr {round([lindex $place 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location_of $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# new cells and the start state
set new_cells {}
foreach line [split [read [open $::env(MBE_ECO_NEW_CELLS)]] "\n"] {
  if {$line eq ""} continue
  set inst [$block findInst $line]
  if {$inst eq "NULL"} { utl::error ECO 101 "new cell $line is not in the layout" }
  lappend new_cells $inst
}

# scan data of the new flops: the netlist ties it low until stitching
set new_flops [lmap inst $new_cells { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
set dropped_ties 0
set dropped {}
foreach inst $new_flops {
  set iterm [$inst findITerm SCD]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} continue
  set driver [driver_iterm $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend dropped [$driver getInst]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr dropped_ties
  }
}
set new_cells [lmap inst $new_cells { expr {[lsearch -exact $dropped $inst] < 0 ? $inst : [continue]} }]
utl::info ECO 102 "[llength $new_flops] new flops, $dropped_ties tie cells of their scan data removed"

# The counter's cells gather beside the input buffer, whose port they watch:
# a new cell belongs to the counter when all its loads do. The netlist
# change gives each new cell a first place beside its connections, which
# would spread the counter along the register read paths.
proc port_loads {port} {
  set found {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set counter_names [dict create]
foreach inst $new_cells {
  if {[string match u_stall_count.* [$inst getName]]} { dict set counter_names [$inst getName] 1 }
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst $new_cells {
    if {[dict exists $counter_names [$inst getName]]} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {![llength $outputs]} continue
    set inside 1
    foreach output $outputs {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $counter_names [[$iterm getInst] getName]]} { set inside 0 }
      }
      if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
    }
    if {$inside} {
      dict set counter_names [$inst getName] 1
      set growing 1
    }
  }
}
set anchor [centroid [lmap inst [port_loads s_axis_tvalid] { expr {[string match u_stall_count.* [$inst getName]] ? [continue] : $inst} }]]
set counter_cells [lmap inst $new_cells { expr {[dict exists $counter_names [$inst getName]] ? $inst : [continue]} }]
foreach inst $counter_cells { place_at $inst $anchor }
utl::info ECO 111 [format "%d of %d new cells form the counter, placed beside the input buffer at (%.1f, %.1f)" \
  [llength $counter_cells] [llength $new_cells] {*}$anchor]

# Loads above the fanout limit move to a net of the same tree with the same
# polarity and room within reach. Those left over get buffers of their own,
# eight loads each, fed from the nearest such net.
set reach 150.0
set spare_buffer sg13g2_buf_2

proc spread_loads {pin_pattern limit} {
  set moved 0
  set buffers 0
  set nets {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {![string match $pin_pattern $pin] || $pin in {CLK SCD}} continue
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  dict for {name iterms} $nets {
    set net [$::block findNet $name]
    set excess [expr {[fanout_of $net] - $limit}]
    if {$excess <= 0} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set excess [expr {min($excess, [llength $iterms])}]
    lassign [tree_root $net] root parity
    set candidates {}
    foreach other [$::block getNets] {
      if {$other eq $net || [$other getSigType] ne "SIGNAL"} continue
      if {[fanout_of $other] >= $limit} continue
      set driver [driver_iterm $other]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
      if {[tree_root $other] ne [list $root $parity]} continue
      lappend candidates $other
    }

    proc nearest_room {here candidates limit} {
      set best ""
      foreach other $candidates {
        if {[fanout_of $other] >= $limit} continue
        set length [distance $here [location_of [[driver_iterm $other] getInst]]]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $other $length] }
      }
      return $best
    }

    set left {}
    foreach iterm [lrange $iterms end-[expr {$excess - 1}] end] {
      set best [nearest_room [location_of [$iterm getInst]] $candidates $limit]
      if {$best eq "" || [lindex $best 1] > $::reach} {
        lappend left $iterm
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
    }

    set ordered [lmap entry [lsort -real -index 1 [lmap iterm $left { list $iterm [lindex [location_of [$iterm getInst]] 0] }]] { lindex $entry 0 }]
    for {set first 0} {$first < [llength $ordered]} {incr first $limit} {
      set members [lrange $ordered $first [expr {$first + $limit - 1}]]
      set place [centroid [lmap iterm $members { $iterm getInst }]]
      set feed [nearest_room $place $candidates $limit]
      set pin_name [[[lindex $members 0] getMTerm] getName]
      if {$feed eq "" && $pin_pattern eq "*"} {
        # a net of the new logic, which repair buffers
        foreach iterm $members { $iterm disconnect; $iterm connect $net }
        continue
      }
      if {$feed eq ""} { utl::error ECO 103 "no net of the tree of [$root getName] has room for a buffer of $pin_name" }
      set index [incr ::spare_index]
      set buffer [odb::dbInst_create $::block [$::db findMaster $::spare_buffer] eco1_${pin_name}_buffer_$index]
      set buffered [odb::dbNet_create $::block eco1_${pin_name}_net_$index]
      [$buffer findITerm A] connect [lindex $feed 0]
      [$buffer findITerm X] connect $buffered
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $buffered
      }
      place_at $buffer $place
      lappend ::new_cells $buffer
      incr buffers
    }
  }
  utl::info ECO 104 "$pin_pattern: $moved new loads moved to other nets of their tree, $buffers buffers added"
}
set spare_index 0

# new loads on an input port go behind the port's buffer
set behind 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![llength [$net getBTerms]]} continue
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal]} continue
      if {[regexp {^sg13g2_buf_} [[$load_inst getMaster] getName]] && ![dict exists $counter_names [$load_inst getName]]} {
        $iterm disconnect
        $iterm connect [[$load_inst findITerm X] getNet]
        incr behind
        break
      }
    }
  }
}
utl::info ECO 113 "$behind new loads of input ports moved behind the port buffers"

spread_loads RESET_B 8
spread_loads SCE 8
spread_loads * 8

# clock: under each new gate, leaf buffers of eight flops at most; the gate
# takes clk from the ungated tree at the net whose arrival brings its flops
# to the mean register arrival. The branch delay is first taken as a typical
# figure, then measured and the tap chosen again.
set clock_buffer sg13g2_buf_4
set branch_delay 0.55
set gates [lmap inst $new_cells { expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set clock_root [[$block findBTerm clk] getNet]

estimate_parasitics -placement
set mean [mean_register_arrival clk slow]
set taps {}
foreach entry [upright_tree_nets $clock_root] {
  lassign $entry net driver
  set feeds_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_macro 1 }
  }
  if {$feeds_macro} continue
  set arrival [clock_arrival [get_full_name [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] slow]
  if {![llength $arrival]} continue
  lappend taps [list $net [lindex $arrival 1] [location_of [$driver getInst]]]
}
utl::info ECO 105 [format "clk: mean register arrival %.3f ns, %d ungated tree nets" $mean [llength $taps]]

proc choose_tap {here target {current ""}} {
  set best ""
  foreach tap $::taps {
    lassign $tap net arrival place
    if {$net ne $current && [fanout_of $net] >= 8} continue
    # 0.1 ns of arrival weighs as much as 100 um of wire
    set cost [expr {abs($arrival - $target) * 1000.0 + [distance $here $place]}]
    if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}

proc hang_on {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set arrival [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow]
    set total [expr {$total + [lindex $arrival 1]}]
  }
  expr {$total / [llength $iterms]}
}

set buffer_master [$db findMaster $clock_buffer]
foreach gate $gates {
  set name [string map {. _ \\ {} / _} [$gate getName]]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

  set ordered [lsort -real -index 1 [lmap iterm $sinks { list $iterm [lindex [location_of [$iterm getInst]] 0] }]]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block $buffer_master eco1_clkbuf_${name}_$group]
    set leaf_net [odb::dbNet_create $block eco1_clknet_${name}_$group]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm X] connect $leaf_net
    foreach member $members { hang_on [lindex $member 0] $leaf_net }
    place_at $leaf [centroid [lmap member $members { [lindex $member 0] getInst }]]
    lappend new_cells $leaf
  }
  place_at $gate [centroid [lmap iterm $sinks { $iterm getInst }]]

  set clock_pin [$gate findITerm CLK]
  set target [expr {$mean - $branch_delay}]
  set tap [choose_tap [location_of $gate] $target]
  if {$tap eq ""} { utl::error ECO 106 "no ungated clk net with room for [$gate getName]" }
  hang_on $clock_pin $tap
  estimate_parasitics -placement
  set reached [mean_arrival $sinks]
  set target [expr {$target + $mean - $reached}]
  set tap [choose_tap [location_of $gate] $target $tap]
  hang_on $clock_pin $tap
  estimate_parasitics -placement
  utl::info ECO 107 [format "%s: %d flops under %d leaf buffers, clk from %s, flops at %.3f ns (first tap %.3f)" \
    [$gate getName] [llength $sinks] $groups [$tap getName] [mean_arrival $sinks] $reached]
}

# new flops outside a gate hang on the ungated tree directly
foreach inst $new_flops {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [driver_iterm $net]
  if {$driver ne "" && [string match eco1_clkbuf_* [[$driver getInst] getName]]} continue
  set tap [choose_tap [location_of $inst] $mean]
  if {$tap eq ""} { utl::error ECO 108 "no ungated clk net with room for [$inst getName]" }
  hang_on $clock_pin $tap
  utl::info ECO 109 "[$inst getName]: clk from [$tap getName]"
}

# scan: chains 0 to 6 carry the clk flops. Each takes an equal share of the
# new flops, inserted in a run ahead of its flop nearest to them, so that the
# chains stay balanced and the new links stay short.
set core_chains 7

proc chain_flops {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set frontier [list $net]
    while {[llength $frontier] && $next eq ""} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { set next $iterm; break }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops [list [$next getInst] [$next getNet]]
    set net [[[$next getInst] findITerm Q] getNet]
  }
  return $flops
}

set waiting [lsort -real -index 1 [lmap inst $new_flops { list $inst [lindex [location_of $inst] 0] }]]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set share [expr {[llength $waiting] / $core_chains + ($chain < [llength $waiting] % $core_chains)}]
  set group [lmap entry [lrange $waiting $first [expr {$first + $share - 1}]] { lindex $entry 0 }]
  incr first $share
  if {![llength $group]} continue
  set middle [centroid $group]

  # the chain's flop nearest to the group, past the first, among those whose
  # scan data comes straight from the flop before
  set links [chain_flops $chain]
  set best ""
  foreach link [lrange $links 1 end] {
    set link_driver [driver_iterm [lindex $link 1]]
    if {$link_driver eq "" || [[$link_driver getMTerm] getName] ne "Q"} continue
    set length [distance $middle [location_of [lindex $link 0]]]
    if {$best eq "" || $length < $best_length} { set best $link; set best_length $length }
  }
  lassign $best successor link_net

  # the group in nearest-neighbour order from the link's source
  set here [location_of [[driver_iterm $link_net] getInst]]
  set order {}
  while {[llength $group]} {
    set nearest 0
    set nearest_length ""
    for {set i 0} {$i < [llength $group]} {incr i} {
      set length [distance $here [location_of [lindex $group $i]]]
      if {$nearest_length eq "" || $length < $nearest_length} { set nearest $i; set nearest_length $length }
    }
    set inst [lindex $group $nearest]
    lappend order $inst
    set here [location_of $inst]
    set group [lreplace $group $nearest $nearest]
  }

  set source $link_net
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
  }
  set scan_pin [$successor findITerm SCD]
  $scan_pin disconnect
  $scan_pin connect $source
  utl::info ECO 110 "scan chain $chain: [llength $order] new flops ahead of [$successor getName], [expr {[llength $links] + [llength $order]}] flops"
}

# the chains as they now stand, in the form of the flow's stitch report
for {set chain 0} {$chain < 8} {incr chain} {
  set links [chain_flops $chain]
  set clock [expr {$chain < $core_chains ? "clk" : "ctl_clk"}]
  utl::info ECO 112 [format "chain %d  %-8s %5d flops  %s .. %s" $chain $clock [llength $links] \
    [[lindex $links 0 0] getName] [[lindex $links end 0] getName]]
}

set file [open $::env(MBE_ECO_REPORT_DIR)/new_cells.txt w]
foreach inst $new_cells { puts $file [$inst getName] }
close $file
