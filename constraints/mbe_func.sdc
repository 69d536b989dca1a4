# grade
# MBE_CLK_PERIOD selects the speed grade by the clk period in ns: 10 for
# grade 100, 8 for grade 125. The layout is built at 8 ns, so that is the
# value when the variable is not set. Port delays and uncertainties are the
# same in both grades.
if {[info exists ::env(MBE_CLK_PERIOD)]} {
  set clk_period $::env(MBE_CLK_PERIOD)
} else {
  set clk_period 8
}
set ctl_period [expr {2 * $clk_period}]

# clocks
# ctl_clk is divided by two from clk outside the block and enters on its own
# port. Both waveforms rise at 0, which states the assumed alignment of their
# rising edges at the pins, so paths between the domains are timed as
# synchronous and no clock groups are set.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 $clk_period] [get_ports ctl_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

# ctl_clk window at the pins
# The chip may deliver ctl_clk up to 0.30 ns early or late against clk, at
# every corner. Paths between the domains therefore get the 0.05 ns of hold
# uncertainty plus that window, and the 0.6 ns of setup uncertainty that
# allows for the divider's jitter plus the same window, in both directions.
set_clock_uncertainty -setup 0.9 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.9 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks ctl_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and test_mode are held low in operation: clock gates follow their
# enables, and the SRAMs are enabled by the datapath
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port delays count from the mean clock arrival at the registers once the
# tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core -max 4.5 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core -max 4.0 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register access
set register_in [get_ports s_axil_* -filter "direction == input"]
set register_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$control -max 11.0 $register_in
set_input_delay {*}$control -min 0 $register_in
set_output_delay {*}$control -max 11.0 $register_out
set_output_delay {*}$control -min 0 $register_out

# scan chains
# The scan data pins of the flops are timed whatever scan_en holds, so the
# scan ports keep a quarter of their grade 100 clock's period here as in
# shift. Grade 125 keeps those delays, as it keeps every port delay. Chain 7
# holds the ctl_clk flops, chains 0 to 6 the clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.5 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and ctl_rst_n are asynchronous and enter only the first stage of
# their synchronizers. The setup bound keeps the wire from the pin to that
# stage within half a core period (5.0 ns in grade 100, 4.0 ns in grade
# 125), and hold has no meaning for such an input.
set half_period [expr {$clk_period / 2.0}]
set_max_delay $half_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# memory test
# mbist_run is asynchronous and enters only the first stage of a two-flop
# synchronizer, so it is bounded like the resets and has no hold check.
# mbist_done and mbist_fail are register outputs that stay steady from the
# end of the test until the tester lowers mbist_run, so the tester reads them
# as levels. They keep the scan outputs' 2.5 ns in both grades,
# which holds the route from the sequencer at the die centre to the west
# edge short.
set_max_delay $half_period -ignore_clock_latency -from [get_ports mbist_run]
set_false_path -hold -from [get_ports mbist_run]
set memory_test_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max 2.5 $memory_test_out
set_output_delay {*}$core -min 0 $memory_test_out
