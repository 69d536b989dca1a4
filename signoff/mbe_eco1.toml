include = ["signoff/mbe_eco1.limits.toml", "signoff/mbe_feeds.toml"]

# the 1.0 sources with the patches of eco/ applied (make eco-source)
design = "build/eco1/design.json"

# the control clock is divided from the core clock outside the block
related_clocks = [["clk", "ctl_clk"]]

# The deck and extraction times follow the 4.7 mm2 core, so every tool
# gets twice its usual time-out.
patience = 2

# results of the flow run; -D results=FOLDER judges another copy, and
# -D stage=3_place the placed layout
[vars]
results = "build/flow/eco1/results/ihp-sg13g2/mbe/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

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

# Ports that the specification leaves without function: TDATA bits 31:30
# (Video format) and the register bits above 23 (interface description,
# Registers), which no register has.
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "TDATA bits 31:30 are zero at the output"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "TDATA bits 31:30 are ignored at the input, and no register has bits above 23, so the top write byte and its strobe are ignored"

# Power and IR drop come from the workload run over the window that it
# prints, which holds whole fields with their setup and drain. The feed
# points in mbe_feeds.toml stand for the chip's TopMetal2 grid.
[power]
workload = "test=workload"
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The IHP extra rules run on one core and take over an hour on a core of
# this size, so the deck runs the main rules as at a release. The routed
# block has about 39,000 cells.
[decks]
extra_rules = false
