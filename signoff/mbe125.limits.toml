kind = "block"
kit = "ihp-sg13g2"

# the same block as grade 100: planned size 30,000 cells, ceiling twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# grade 125 functional clocks, uncertainties as for grade 100
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 16
uncertainty_ns = [0.05, 0.6]

# scan shift clocks, as for grade 100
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

# port delays of grade 100, so the chip's neighbours keep their budgets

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

# throughput per cycle, at least the 1080i60 load of grade 100
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 664

# throughput per cycle of grade 100 (release 1.2), a figure of its own so
# that it is judged apart from the 1080i60 load
[[goal]]
figure = "release_pixels_per_kcycle"
value = "bench_pixels_per_kcycle"
min = 726

# the outline of grade 100, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 4784000
max = 4785000

# the workload energy budget of grade 100 (release 1.2)
[[goal]]
figure = "workload_energy_nj"
max = 41270
