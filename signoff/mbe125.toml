include = ["signoff/mbe125.limits.toml", "signoff/mbe_feeds.toml", "signoff/mbe_block.toml"]
design = "design125.json"

# results of the flow run; -D results=FOLDER judges another copy, and
# -D stage=3_place the placed layout
[vars]
results = "build/flow/main/results/ihp-sg13g2/mbe/base"
stage = "6_final"
# the prefix of the product's hand-off views
product = "mbe"

# grade 125: clk at 8 ns, ctl_clk at 16 ns, the period that the layout is
# built at
[[mode]]
name = "func"
sdc = ["constraints/mbe_func.sdc"]
vars = { MBE_CLK_PERIOD = "8" }

[[mode]]
name = "shift"
sdc = ["constraints/mbe_shift.sdc"]
vars = { MBE_CLK_PERIOD = "8" }

# Power and IR drop come from the workload run over the window that it
# prints, which holds whole fields with their setup and drain. The feed
# points in mbe_feeds.toml stand for the chip's TopMetal2 grid.
[power]
workload = "test=workload,period_ns=8"
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
