include = ["signoff/mbe.limits.toml", "signoff/mbe_feeds.toml"]
design = "design.json"

# the control clock is divided from the core clock outside the block
related_clocks = [["clk", "ctl_clk"]]

# The deck and extraction times follow the 4.7 mm2 core, so every tool
# gets twice its usual time-out.
patience = 2

# The rows of runs/signoff.csv under this name come from a run of this
# configuration with --record on the layout that the record names, so that
# record judges the change's own figures.

# results of the change's flow run, and of the routed release 1.6 layout that
# it starts from (-D base=FOLDER); make metal-eco-trial-signoff passes both
[vars]
results = "build/flow/metal-eco-trial/results/ihp-sg13g2/mbe/base"
base = "build/flow/signoff/results/ihp-sg13g2/mbe/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# the scratch change is of release 1.6, which is judged at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/mbe_func.sdc"]
vars = { MBE_CLK_PERIOD = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/mbe_shift.sdc"]
vars = { MBE_CLK_PERIOD = "10" }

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

# The memory test's results are register outputs that stay steady until the
# tester lowers mbist_run, and get a quarter of the clk period like the scan
# outputs. mbist_run is asynchronous and bounded by a maximum delay.
[[timing.port]]
name = "mbist_done"
modes = ["func"]
output_pct = [0, 25]

[[timing.port]]
name = "mbist_fail"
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
scheme = "synchroniser"
from = ["mbist_run"]
modes = ["func"]
reason = "the tester drives mbist_run without regard to clk; it enters only the first stage of the two-flop synchronizer mbe_sync on clk, whose second stage alone reaches the memory test sequencer"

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

# The change is metal-only: the cells, their places and the fill of the
# base layout stay, and so do its ports, pins, pin order and outline. The
# clock tree keeps its cells and sinks, since the opened gate's flops stay
# on their leaves and only the gate's enable moves. The layers named here
# are held as well. The change rewires Metal1 to Metal5 and Via1 to Via4,
# and leaves TopVia1 and TopMetal1, which carry the supply straps and the
# block's supply pins, as they are. Listing a layer that the change rewires
# fails the check, because every listed layer is compared.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "the scratch change opens a spare clock gate and takes one spare flop into service by metal and vias alone"

# No cell is added, removed, moved or resized. The edit file touches six
# nets, and the ceiling leaves four for neighbours that the router draws
# again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# The opened group must leave the workload within the energy goal of
# 41,270 nJ as the access counts measure it, which lies a fixed 3,994 nJ
# above sign-off's figure for the same RTL and workload.
[[goal]]
figure = "workload_energy_nj"
max = 37276

# The project's own checks, each shown to catch its bad input on a copy of
# the judged run. The floorplan check reads the final DEF, since the change
# writes no placed one. The hand-off views are not built for a scratch
# change, so their two faults stay with the release configuration.
[[fault]]
name = "floorplan_bad_layout"
needs = ["$results/6_final.def"]
build = "cp tests/cases/floorplan_bad/mbe.def $results/6_final.def"
command = "make check-floorplan RESULTS=$results CHECK_FLOORPLAN_DEF=$results/6_final.def"
says = "FAIL north edge order"

[[fault]]
name = "scan_cut_link"
needs = ["$results/6_final.v"]
build = "python3 scripts/run_scan_flush.py --netlist $results/6_final.v --bug tests/scan/cut_link.bug --plant"
command = "make scan-flush RESULTS=$results SCAN_NETLIST=$results/6_final.v SIM_THREADS=1"
says = "SCAN FAIL: 1 of 8 chains"

[[fault]]
name = "scan_swapped_links"
needs = ["$results/6_final.v"]
build = "python3 scripts/run_scan_flush.py --netlist $results/6_final.v --bug tests/scan/swap_links.bug --plant"
command = "make scan-flush RESULTS=$results SCAN_NETLIST=$results/6_final.v SIM_THREADS=1"
says = "SCAN FAIL: 1 of 8 chains"

[[fault]]
name = "pair_valid_reset"
patch = "tests/xcheck/pair_valid_reset.patch"
command = "make xcheck SIM_THREADS=1"
says = "XCHECK ERROR m_axis_tvalid unknown"

[[fault]]
name = "handoff_missing_nets"
needs = ["$results/6_final.def"]
build = "sed -i -e 's/u_stall\\.output_full/u_stall.output_spare/g; s/length_register/length_stage/g' $results/6_final.def"
command = "make reports RESULTS=$results"
says = "MISSING pipe_hold: no register matches"
