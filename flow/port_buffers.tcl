# Every data port must meet a buffer. The timing-driven global placement
# removes buffers and rebuffers nets, and has taken the port buffer off an
# input now and then (ctl_rst_n and s_axis_tvalid in one layout). Ports that
# lost theirs get a new one beside the pin. Clock ports and the test inputs,
# which get trees of their own, are left alone.

proc port_buffer_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_buffer_is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set added {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk ctl_clk scan_en test_mode}} continue

  # a bus bit's brackets would read as a bus index in the netlist and SPEF
  set label [string map {[ _ ] _} $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [port_buffer_is_buffer [[lindex $iterms 0] getInst]]} continue
    if {![llength $iterms]} continue
    set inst [odb::dbInst_create $block $master port_buffer_$label]
    set inner [odb::dbNet_create $block port_buffer_${label}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ([llength $iterms] == 1 && [port_buffer_is_buffer [$driver getInst]])} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set inst [odb::dbInst_create $block $master port_buffer_$label]
    set inner [odb::dbNet_create $block port_buffer_${label}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  lassign [port_buffer_center $bterm] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $name
}
utl::info FLW 975 "[llength $added] ports buffered again: [join $added {, }]"
