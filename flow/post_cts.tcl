# clock leaves sized for their load, then the trunk for its leaves
source $::env(MBE_FLOW)/clock_leaves.tcl
size_clock_leaves clk $::env(MBE_CLOCK_LEAF_SLEW) $::env(MBE_CLOCK_LEAF_LATER)
source $::env(MBE_FLOW)/clock_trunk.tcl
size_clock_trunk clk

# The balance window comes first, so that the SRAM clocks are hung once
# against the registers that they will have after it.
source $::env(MBE_FLOW)/branch_balance.tcl
balance_load_corrections $::env(MBE_BALANCE_CORRECTIONS)
balance_check_corrections clk
lassign [balance_survey clk clk] trunk measures
set window [balance_window $measures $::env(MBE_BALANCE_WINDOW)]

# sram clock taps
source $::env(MBE_FLOW)/sram_clock.tcl
sram_lead_floors
hang_sram_clocks $::env(MBE_SRAM_CLOCK_LEAD) sg13g2_buf_8 [sram_planned_aims $window $::env(MBE_BALANCE_WINDOW)]

# The taps load the trunk nets that they hang on with a buffer and up to
# 2.5 mm of wire each. Sized before them, such a net's buf_4 delayed every
# register below it by 0.4 ns after routing (run s6), so the trunk is sized
# again with its taps.
size_clock_trunk clk

# gated branches balanced at their registers
balance_branches clk $::env(MBE_BALANCE_WINDOW) $::env(MBE_BALANCE_ROUNDS) $::env(MBE_BALANCE_REACH)
sram_leads

# ctl_clk on the clk register mean
source $::env(MBE_FLOW)/clock_offset.tcl
if {$::env(MBE_CTL_DELAY_CHAIN) ne ""} {
  delay_clock_root_search ctl_clk clk $::env(MBE_CTL_DELAY_CELLS) $::env(MBE_CTL_OFFSET_TOLERANCE) \
    $::env(MBE_CTL_DELAY_CHAIN)
} else {
  delay_clock_root ctl_clk clk $::env(MBE_CTL_DELAY_CELLS) $::env(MBE_CTL_OFFSET_TOLERANCE)
}

# the estimate of every sink and of the offset, for the corrections of a
# later run
balance_write_survey clk $::env(MBE_RUN)/balance_survey.txt $::offset_uncorrected

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(MBE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_sram_hold

# repair at both corners
repair_timing_helper

# Repair at 8 ns removed the rebuffer that the reset port ctl_rst_n met,
# leaving the port on the synchronizer's D pin, so the port buffers are
# checked again.
source $::env(MBE_FLOW)/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_sram_hold
