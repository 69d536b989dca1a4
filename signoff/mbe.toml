include = "signoff/mbe.limits.toml"
design = "design.json"

# the control clock is divided from the core clock outside the block
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/synth/mbe.v"
def = "build/flow/main/results/ihp-sg13g2/mbe/base/6_final.def"
gds = "build/flow/main/results/ihp-sg13g2/mbe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbe_shift.sdc"]

# The limits budget the ports in functional mode only. In shift every data
# port gets a quarter of the shift period each way, and the scan ports get a
# quarter of their clock's period in both modes.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 25]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports are declared in the RTL and tied off there; the flops are swapped and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through its own two-stage synchronizer on its domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer stages are links of a scan chain, so the first stage also feeds the next link, and test_mode holds both internal resets inactive"
