kind = "block"
kit = "ihp-sg13g2"

# planned size 30,000 cells, ceiling twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# register access
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# throughput, at least the 1080i60 load
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 664

# outline fixed at RTL freeze: die 3079.68 x 1553.58 um, north side about
# twice the east side, from the synthesized area at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4784000
max = 4785000

# release 1.2 keeps the throughput of release 1.1, a figure of its own so
# that it is judged apart from the 1080i60 load
[[goal]]
figure = "release_pixels_per_kcycle"
value = "bench_pixels_per_kcycle"
min = 726

# release 1.2: workload energy at most 94% of release 1.1's 43,905 nJ
[[goal]]
figure = "workload_energy_nj"
max = 41270
