# the router's own rule check and a trace of the wires on a finished stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MBE_STAGE).odb $::env(MBE_STAGE).sdc
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/$::env(MBE_STAGE)_check_drc.rpt
check_wiring -verbose
