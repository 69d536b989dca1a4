# spare clusters first, so that the chains and trees below take their flops
source $::env(MBE_FLOW)/spares.tcl
source $::env(MBE_FLOW)/port_buffers.tcl

source $::env(MBE_FLOW)/scan_stitch.tcl

# test inputs: balanced trees under the fanout limit of 8
source $::env(MBE_FLOW)/enable_tree.tcl
enable_tree scan_en 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
enable_tree test_mode 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# the resets and the wide enables of the logic
load_trees 32 8 4 {sg13g2_buf_4 sg13g2_buf_8}
foreach net [[ord::get_db_block] getNets] {
  if {[string match load_tree_* [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match load_tree_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# shared tie cells
source $::env(MBE_FLOW)/tie_merge.tcl
merge_ties sg13g2_tiehi L_HI 8 15
merge_ties sg13g2_tielo L_LO 8 15
