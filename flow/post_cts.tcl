# sram clock taps
source $::env(MBE_FLOW)/sram_clock.tcl
hang_sram_clocks $::env(MBE_SRAM_CLOCK_LEAD) sg13g2_buf_8

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(MBE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_sram_hold

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_sram_hold
