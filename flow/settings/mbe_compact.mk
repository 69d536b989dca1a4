# compact derivative: the release 1.8 netlist in 368 rows, which hold the
# macro towers and a north band of at least 100 um, and the width of 70%
# starting utilization; built at 10 ns

# outline
export MBE_UTILIZATION = 0.70
export MBE_OUTLINE_ASPECT =
export MBE_OUTLINE_ROWS = 368
export MBE_FROZEN_CORE = 2564.64 1391.04
export MBE_UTILIZATION_GUARD = 0.67 0.73

# towers, south to north; each channel holds its registers and their logic
# at no more than the fill of release 1.8's fullest channel
export MBE_TOWER_INSET = 30.0
export MBE_SUM_CHANNEL = 67.0
export MBE_TOWER_GAP = 30.0
export MBE_HISTORY_CHANNEL = 110.0
export MBE_NORTH_BAND_MIN = 100.0

# Both streams stand over the logic between the towers, so that no stream
# route crosses a tower below Metal5, and AXI4-Lite over the east tower.
export MBE_NORTH_GROUPS = s_axis=centre:0.25 m_axis=centre:0.75 s_axil=tower1

# windows of the floorplan check
export MBE_CHECK_START_UTILIZATION = 0.69 0.71
export MBE_CHECK_PLACED_UTILIZATION = 0.60 0.80
export MBE_CHECK_ASPECT = 1.80 1.86
export MBE_CHECK_TOWER_INSET = 20.0 40.0
export MBE_CHECK_SUM_CHANNEL = 60.0 80.0
export MBE_CHECK_TOWER_GAP = 25.0 40.0
export MBE_CHECK_HISTORY_CHANNEL = 100.0 120.0

# At 70% the logic and its repairs fill 71% of the core, and a target
# density of 0.60 spread each group over the free core: in run c2 the gated
# branches reached 12% farther than in release 1.8 and the clk tree took 21%
# more energy. At 0.70 each group is packed at about the core's own fill.
export MBE_PLACE_DENSITY = 0.70

# clock period of the flow, ns
export MBE_FLOW_PERIOD = 10

# SRAM clock lead floors, generated from a routed run of the derivative
include $(dir $(lastword $(MAKEFILE_LIST)))mbe_compact_leads.mk

# The ctl_clk root delay is the best chain of up to this many cells. Chosen
# cell by cell it swung between one dlygate4sd3 (+0.206 ns at sign-off, run
# p2) and two dlygate4sd1 (-0.037 ns, run p1) on the same placement.
export MBE_CTL_DELAY_CHAIN = 3

# per-branch corrections of the balance estimate
export MBE_CORRECTIONS = flow/balance_corrections_compact.txt

# feed points of the IR drop analysis, generated from the final layout
export MBE_FEEDS = signoff/mbe_compact_feeds.toml

# hand-off views: the file prefix, and the one SDC set at 10 ns. Both
# products' views describe a cell named mbe, so the files carry the product.
MBE_VIEW_NAME = mbe_compact
MBE_VIEW_GRADES = mbe_compact:10
