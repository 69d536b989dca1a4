# the routed netlist linked against the kit's LEF and Liberty views

proc fail {text} {
  puts "ERROR $text"
  exit 1
}

foreach name {MBE_LEFS MBE_LIBS MBE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(MBE_LEFS) $::env(MBE_LIBS) $::env(MBE_NETLIST)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lef $::env(MBE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MBE_NETLIST)
link_design mbe

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design after linking" }

# every instance needs a LEF master and a Liberty cell
set instances 0
set unresolved 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $cell]} {
    incr unresolved
    puts "UNRESOLVED [$inst getName] [$master getName]"
  }
}
foreach bterm [$block getBTerms] {
  puts "PORT [$bterm getName] [string tolower [$bterm getIoType]]"
}
puts "NETLIST instances $instances unresolved $unresolved ports [llength [$block getBTerms]]"
