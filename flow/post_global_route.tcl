# antennas on the global routes, with a margin for what detailed routing adds
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# decap, once this stage's repairs are done and before detailed routing
source $::env(MBE_FLOW)/decap.tcl
