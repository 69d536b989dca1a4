# Scan chains by location, after the first global placement. Chains 0 to 6
# take the clk flops in equal shares and chain 7 the ctl_clk flops, each from
# scan_in[i] to scan_out[i]. The two stages of a reset synchronizer stay
# adjacent, first stage first, so that no chain ends on a first stage.

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set core_chains 7
set band_height 30.0
set port_buffer sg13g2_buf_2

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}

# the port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    lassign $driver kind object
    if {$kind eq "port"} { return $object }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set domains [dict create clk {} ctl_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 911 "[$inst getName]: clock traced to '$clock', not to clk or ctl_clk"
  }
  dict lappend domains $clock $inst
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data] in {rst_n ctl_rst_n}} {
    lappend first_stages $inst
  }
}

# a synchronizer's two stages form one unit of the order
set paired {}
set second_of {}
proc loads_through_repeaters {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} { lappend loads {*}[loads_through_repeaters $out] }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach first $first_stages {
  set seconds {}
  foreach iterm [loads_through_repeaters [[$first findITerm Q] getNet]] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend seconds $inst
    }
  }
  if {[llength $seconds] != 1} {
    utl::error FLW 912 "synchronizer [$first getName]: [llength $seconds] second stages"
  }
  dict set second_of $first [lindex $seconds 0]
  lappend paired [lindex $seconds 0]
}

# serpentine order over horizontal bands, west to east on even bands
proc location_order {units band} {
  set keyed {}
  foreach unit $units {
    lassign [center_of [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc units_of {flops second_of paired} {
  set units {}
  foreach inst $flops {
    if {[lsearch -exact $paired $inst] >= 0} continue
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

set band [expr {round($band_height * $dbu)}]
set core_units [location_order [units_of [dict get $domains clk] $second_of $paired] $band]
set control_units [location_order [units_of [dict get $domains ctl_clk] $second_of $paired] $band]

# equal shares of clk flops, cut along the order
set total [llength [dict get $domains clk]]
set chains {}
set chain {}
set taken 0
set index 0
foreach unit $core_units {
  lappend chain $unit
  incr taken [llength $unit]
  if {$index < $core_chains - 1 && $taken >= round(double($total) * ($index + 1) / $core_chains)} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
lappend chains $control_units
if {[llength $chains] != $core_chains + 1} {
  utl::error FLW 913 "[llength $chains] chains made, [expr {$core_chains + 1}] expected"
}

# each chain starts at the end nearer its scan_in pin
proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a tie, or a buffer of one, that drives nothing more
proc drop_constant {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(tie|buf)} $master]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { drop_constant [$iterm getInst] }
    }
  }
}

proc place_near {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [lindex $point 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [lindex $point 1]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set units [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set start [pin_center $scan_in]
  if {[distance $start [center_of [lindex $units end 0]]] < [distance $start [center_of [lindex $units 0 0]]]} {
    set units [lreverse $units]
  }
  set flops [concat {*}$units]

  # scan_in port, buffered at the pin, to the first scan data pin
  set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_$index]
  [$in_buffer findITerm X] connect $previous
  place_near $in_buffer [pin_center $scan_in]

  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # last Q, buffered beside its flop, to the scan_out port in place of its tie
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    drop_constant $driver
  }
  set out_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  place_near $out_buffer [center_of [lindex $flops end]]

  set clock [expr {$index < $core_chains ? "clk" : "ctl_clk"}]
  lappend report [format "chain %d  %-8s %5d flops  %s .. %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

foreach line $report { utl::info FLW 914 $line }
utl::info FLW 915 "[llength $first_stages] synchronizers kept whole"
