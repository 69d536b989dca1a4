# worst setup and hold slack from the inputs and to the outputs of each
# interface, on the routed layout (MBE_DEF) or on the block's views
if {[info exists ::env(MBE_DEF)] && $::env(MBE_DEF) ne ""} {
  source [file join [file dirname [info script]] layout_session.tcl]
} else {
  source [file join [file dirname [info script]] abstract_session.tcl]
}

proc worst {ports side direction} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

foreach prefix {s_axis m_axis s_axil} {
  foreach direction {input output} {
    set ports [get_ports -quiet ${prefix}_* -filter "direction == $direction"]
    if {![llength $ports]} { fail "no $direction port ${prefix}_*" }
    set setup [worst $ports max $direction]
    set hold [worst $ports min $direction]
    if {$setup eq "" || $hold eq ""} { fail "no constrained path at the ${prefix}_* ${direction}s" }
    puts [format "PORTS %s %s %d setup %.4f hold %.4f" $prefix $direction [llength $ports] $setup $hold]
  }
}
