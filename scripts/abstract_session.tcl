# the block as one cell of its Liberty view, with the LEF views and a port
# constraint file that the environment names

proc fail {text} {
  puts "ERROR $text"
  exit 1
}

foreach name {MBE_LEFS MBE_LIBS MBE_SDC MBE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(MBE_LEFS) $::env(MBE_LIBS) $::env(MBE_SDC)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lef $::env(MBE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MBE_LIBS) {
  read_liberty $lib
}

# a top level that holds one mbe and passes every pin of its LEF view out
# under the same name, so that the block's constraints apply unchanged
set master [[ord::get_db] findMaster mbe]
if {$master eq "NULL"} { fail "no LEF view of mbe" }
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {$direction ni {input output}} { fail "pin $name is [$mterm getIoType]" }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper [file join $::env(MBE_WORK) mbe_view_top.v]
set out [open $wrapper w]
puts $out "module mbe_view_top ([join [dict keys $buses] {, }]);"
puts $out [join $declarations "\n"]
puts $out "  mbe u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design mbe_view_top
read_sdc $::env(MBE_SDC)
puts "SESSION abstract [lmap lef $::env(MBE_LEFS) {file tail $lef}], liberty [file tail [lindex $::env(MBE_LIBS) 0]],\
  sdc [file tail $::env(MBE_SDC)], [dict size $buses] ports"
