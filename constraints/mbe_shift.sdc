# clocks
# Both clocks come from the tester at the shift rate, with rising edges
# aligned at the pins, and are timed together.
create_clock -name clk -period 40 -waveform {0 20} [get_ports clk]
create_clock -name ctl_clk -period 40 -waveform {0 20} [get_ports ctl_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

# ctl_clk window at the pins
# The tester, like the chip in operation, may deliver ctl_clk up to 0.30 ns
# early or late against clk. Paths between the domains get that window on
# top of the wider setup uncertainty and of the hold uncertainty, in both
# directions, as in func.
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
# scan_en high selects the scan data of every flop and opens every clock
# gate; test_mode high keeps every SRAM disabled while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port delays count from the mean clock arrival at the registers once the
# tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Every data port gets a quarter of the shift period each way. The tester
# holds the stream and register inputs still and ignores their outputs, and a
# quarter period covers its skew and the chip's route to the scan pins.

# input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core -max 10.0 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 10.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core -max 10.0 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 10.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register access
set register_in [get_ports s_axil_* -filter "direction == input"]
set register_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$control -max 10.0 $register_in
set_input_delay {*}$control -min 0 $register_in
set_output_delay {*}$control -max 10.0 $register_out
set_output_delay {*}$control -min 0 $register_out

# scan chains
# chain 7 holds the ctl_clk flops, chains 0 to 6 the clk flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and ctl_rst_n are asynchronous and enter only the first stage of
# their synchronizers. The setup bound keeps the wire from the pin to that
# stage within half a functional core period (5.0 ns in grade 100, 4.0 ns in
# grade 125, with MBE_CLK_PERIOD as in the func constraints), and hold has no
# meaning for such an input.
if {[info exists ::env(MBE_CLK_PERIOD)]} {
  set half_period [expr {$::env(MBE_CLK_PERIOD) / 2.0}]
} else {
  set half_period 4.0
}
set_max_delay $half_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# memory test
# mbist_run is asynchronous and enters only the first stage of a two-flop
# synchronizer, so it is bounded like the resets and has no hold check. The
# tester ignores mbist_done and mbist_fail while the chains shift, and they
# get a quarter of the shift period like the other outputs.
set_max_delay $half_period -ignore_clock_latency -from [get_ports mbist_run]
set_false_path -hold -from [get_ports mbist_run]
set memory_test_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max 10.0 $memory_test_out
set_output_delay {*}$core -min 0 $memory_test_out
