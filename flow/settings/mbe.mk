# release 1.8 block: the outline fixed at RTL freeze (commit e30c8e8's
# netlist at 53% starting utilization), built at 8 ns

# outline
export MBE_UTILIZATION = 0.53
export MBE_OUTLINE_ASPECT = 2.0
export MBE_OUTLINE_ROWS =
export MBE_FROZEN_CORE = 3060.48 1530.90
export MBE_UTILIZATION_GUARD = 0.50 0.56

# towers, south to north
export MBE_TOWER_INSET = 30.0
export MBE_SUM_CHANNEL = 80.0
export MBE_TOWER_GAP = 30.0
export MBE_HISTORY_CHANNEL = 110.0
export MBE_NORTH_BAND_MIN = 100.0

# centre of each north pin group: over a tower, the die centre, or a
# fraction of the way across the logic between the towers
export MBE_NORTH_GROUPS = s_axis=tower0 m_axis=die s_axil=tower1

# windows of the floorplan check
export MBE_CHECK_START_UTILIZATION = 0.52 0.54
export MBE_CHECK_PLACED_UTILIZATION = 0.45 0.60
export MBE_CHECK_ASPECT = 1.8 2.2
export MBE_CHECK_TOWER_INSET = 20.0 40.0
export MBE_CHECK_SUM_CHANNEL = 70.0 90.0
export MBE_CHECK_TOWER_GAP = 25.0 40.0
export MBE_CHECK_HISTORY_CHANNEL = 100.0 120.0

# target density of global placement
export MBE_PLACE_DENSITY = 0.60

# clock period of the flow, ns
export MBE_FLOW_PERIOD = 8

# Each SRAM clock keeps at least the lead over its own capture and input
# registers (ns, slow corner) that release 1.7's tree gave it in the same
# estimate (run m3, tree database), with a margin.
export MBE_SRAM_LEADS = pass0.history0 0.989 0.959 pass0.history1 0.694 0.685 \
	pass0.sumstore0 1.000 0.908 pass0.sumstore1 0.931 0.909 \
	pass1.history0 0.711 0.683 pass1.history1 0.775 0.753 \
	pass1.sumstore0 1.009 0.824 pass1.sumstore1 1.000 0.825

# ctl_clk root delay chosen cell by cell
export MBE_CTL_DELAY_CHAIN = 

# per-branch corrections of the balance estimate, generated from run m12
export MBE_CORRECTIONS = flow/balance_corrections.txt

# feed points of the IR drop analysis, generated from the final layout
export MBE_FEEDS = signoff/mbe_feeds.toml

# hand-off views: the file prefix, and each speed grade's SDC set as
# NAME:PERIOD, grade 100 at 10 ns and grade 125 at 8 ns
MBE_VIEW_NAME = mbe
MBE_VIEW_GRADES = mbe:10 mbe125:8
