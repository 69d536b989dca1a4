# The scan twin has two more pins than the flop, so it cannot simply take the
# flop's master: a new instance takes over the name and every connection.
# Its scan data pin stays open until the chains are stitched.

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend flops $inst
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential]} {
    lappend others "[$inst getName] ($master)"
  }
}

# flops of other kinds would stay off the chains
foreach entry $others {
  if {![string match "*(sg13g2_slgcp_1)" $entry]} {
    utl::error FLW 901 "no scan twin for $entry"
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops replaced by scan flops, [llength $others] clock gates left as they are"
