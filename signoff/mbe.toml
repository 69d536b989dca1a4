include = ["signoff/mbe.limits.toml", "signoff/mbe_feeds.toml", "signoff/mbe_block.toml"]
design = "design.json"

# grade 100: clk at 10 ns, ctl_clk at 20 ns
[[mode]]
name = "func"
sdc = ["constraints/mbe_func.sdc"]
vars = { MBE_CLK_PERIOD = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/mbe_shift.sdc"]
vars = { MBE_CLK_PERIOD = "10" }
