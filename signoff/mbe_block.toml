# The part of the sign-off configuration that both products and both speed
# grades share: signoff/mbe.toml judges the release 1.8 layout at 100 MHz
# and signoff/mbe125.toml at 125 MHz, signoff/mbe_compact.toml the compact
# derivative at 100 MHz, each with its own limits, design file, clock period,
# feed points and flow run.

# the control clock is divided from the core clock outside the block
related_clocks = [["clk", "ctl_clk"]]

# The deck and extraction times follow the 4.7 mm2 core, so every tool
# gets twice its usual time-out.
patience = 2

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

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

# Goals of both grades. The SRAM energy from the workload's access counts is
# a fixed 3,994 nJ above sign-off's estimate of it, so the energy is held
# 70 nJ inside the goal of 41,270 nJ on both ways of counting, which leaves
# room for a metal change that opens one spare group. The count-based figure
# has a report of its own (make energy-counts).
[[goal]]
figure = "workload_energy_nj"
max = 37200

[[goal]]
figure = "hold_slack_ns"
min = 0.033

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

# The IHP extra rules run on one core and take over an hour on a core of
# this size, so the deck runs the main rules as at a release. The routed
# block has about 39,000 cells.
[decks]
extra_rules = false

# The project's own checks, each shown to catch its bad input on a copy of
# the judged run. Every build plants the input in the copy's results folder,
# which must be a flow run under build/flow for the checks to find its logs
# and floorplan derivation.
[[fault]]
name = "floorplan_bad_layout"
needs = ["$results/3_place.def"]
build = "cp tests/cases/floorplan_bad/mbe.def $results/3_place.def"
command = "make check-floorplan RESULTS=$results"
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

[[fault]]
name = "view_pins_swapped"
build = "sed -i -e 's/s_axis_tdata\\[0\\]/s_axis_tdata[x]/g; s/s_axis_tdata\\[1\\]/s_axis_tdata[0]/g; s/s_axis_tdata\\[x\\]/s_axis_tdata[1]/g' $results/../../../../views/$product.lef"
command = "make views-check RESULTS=$results VIEWS_CHECK_ONLY=lef"
says = "FAIL lef/order/north"

[[fault]]
name = "view_constraints_not_resolved"
build = "cp constraints/mbe_func.sdc $results/../../../../views/${product}_func.sdc"
command = "make views-check RESULTS=$results VIEWS_CHECK_ONLY=sdc"
says = "FAIL sdc/func/standalone"
