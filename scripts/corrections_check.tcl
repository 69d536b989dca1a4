# the corrections file of the clock balance against the clk tree of a layout,
# as the tree step checks it
foreach name {MBE_DEF MBE_LEFS MBE_FLOW MBE_BALANCE_CORRECTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}

foreach lef $::env(MBE_LEFS) {
  read_lef $lef
}
read_def $::env(MBE_DEF)

source $::env(MBE_FLOW)/branch_balance.tcl
balance_load_corrections $::env(MBE_BALANCE_CORRECTIONS)
balance_check_corrections clk
puts "CORRECTIONS $::env(MBE_BALANCE_CORRECTIONS) fit [file tail $::env(MBE_DEF)]"
