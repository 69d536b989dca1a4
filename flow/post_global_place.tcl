source $::env(MBE_FLOW)/scan_stitch.tcl

# test inputs: balanced trees under the fanout limit of 8
source $::env(MBE_FLOW)/enable_tree.tcl
enable_tree scan_en 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
enable_tree test_mode 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
