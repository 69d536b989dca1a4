source $::env(MBE_RUN)/floorplan/pins.tcl
source $::env(MBE_FLOW)/scan_swap.tcl
