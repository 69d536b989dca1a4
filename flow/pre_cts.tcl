# The SRAM clock pins are taken off the clock before the tree is built, and
# post_cts.tcl hangs them on an earlier tap of the finished tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/A_CLK is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"

# The test input trees are kept as built at placement, because the repair
# after the tree restrings them with inverter pairs.
foreach port {scan_en test_mode} {
  set_dont_touch [get_nets [list $port ${port}_tree_*]]
  set_dont_touch [get_cells ${port}_tree_*]
}
set_dont_touch [get_nets load_tree_*]
set_dont_touch [get_cells load_tree_*]
