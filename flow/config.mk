export DESIGN_NAME = mbe
export PLATFORM = ihp-sg13g2

export MBE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export MBE_ROOT := $(patsubst %/,%,$(dir $(MBE_FLOW)))

# the run folder holds the floorplan derived from the netlist
export MBE_RUN ?= $(MBE_ROOT)/build/flow/main
-include $(MBE_RUN)/floorplan/floorplan.mk

# netlist and constraints
export SDC_FILE ?= $(MBE_ROOT)/build/synth/mbe.sdc

# views
SRAM_CELLS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/gds/$(cell).gds)
export LOAD_ADDITIONAL_FILES = 0

# corners
export CORNERS = slow fast

# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a library whose
# unit is the pF, which every load breaks. The flow reads copies in the run
# folder with 0.064 pF, so that repair does not buffer each read-data bit.
export SRAM_LIB_DIR = $(MBE_RUN)/lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(MBE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(MBE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(MBE_FLOW)/post_floorplan.tcl

# macros, rows and keep-outs
export MACRO_PLACEMENT_TCL = $(MBE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(MBE_FLOW)/tapcell.tcl

# power grid
export PDN_TCL = $(MBE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(MBE_FLOW)/post_global_place.tcl

# spare clusters (spares.tcl): every logic cell within MBE_SPARE_REACH um
# (Manhattan) of a whole cluster. The free core is sampled every
# MBE_SPARE_SAMPLE um and cluster places are tried every MBE_SPARE_GRID um,
# with MBE_SPARE_MARGIN um in hand for the sampling (6 um) and for the spare
# flop, which legalization may move.
export MBE_SPARE_REACH = 150
export MBE_SPARE_MARGIN = 12
export MBE_SPARE_SAMPLE = 6
export MBE_SPARE_GRID = 20
# spare flops in groups of at most this many, each behind a spare clock gate
export MBE_SPARE_GROUP = 10
export TNS_END_PERCENT = 100

# clock tree
# The cell library's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(MBE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MBE_FLOW)/post_cts.tcl
export MBE_SRAM_CLOCK_LEAD ?= 0.7

# The core clock's leaf buffers are sized after the tree for a slew of
# 0.15 ns at their sinks at the slow corner (about 0.1 ns at typical, where
# the limit is 0.15 ns), with no sink clocked more than 0.1 ns later than
# the tree builder left it. The control clock keeps its tree.
export MBE_CLOCK_LEAF_SLEW ?= 0.15
export MBE_CLOCK_LEAF_LATER ?= 0.1

# The flow drops SDC_FILE before the tree step. The constraints are read
# again after the tree, so that the port delays count from its mean arrival.
export MBE_SDC_FILE := $(abspath $(SDC_FILE))

# timing repair at both corners after the tree, with 0.1 ns of hold in hand
# for the SRAM inputs and a setup margin
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN ?= 0.1

# At 8 ns the flow's nominal extraction read setup 0.3 to 0.45 ns better than
# sign-off's maximum RC (trial t1 +0.300 against +0.014, run m1 +0.420
# against -0.033 on the self-test collar), so repair aims that much higher.
export SETUP_SLACK_MARGIN ?= 0.3

# Hold repair after detailed routing aims at half that margin: extraction
# moves a few ends by up to 0.07 ns, and the full margin there took twice
# the buffers for 0.01 ns more.
export MBE_HOLD_MARGIN ?= 0.05

# global route
export PRE_GLOBAL_ROUTE_TCL = $(MBE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MBE_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# decap after the global route's repairs (decap.tcl), outside the SRAM
# channels and their mouths and 10 um clear of every macro pin edge. A slot
# of 12 sites (5.76 um, room for a hold delay cell) stays free before every
# run of at most 36 sites of decap, so at least a quarter of every region's
# free sites is left to the hold repair after routing.
export MBE_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export MBE_DECAP_SLOT = 12
export MBE_DECAP_RUN = 36
export MBE_DECAP_PIN_BAND = 10
export MBE_DECAP_MOUTH = 30

# detailed route, signals on Metal2 to TopMetal1 as set at the floorplan
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# plain filler cells after routing, because decap cells placed there break
# rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# reports
export SKIP_REPORT_METRICS = 1

# nets that the placement report follows: the hold enable's source registers,
# and the broadcast length, reciprocal and tail nets as label and name pattern
export MBE_HOLD_SOURCES = *u_scheduler.conflict$$* *u_stall.output_full$$* *u_stall.setup_busy$$*
export MBE_BROADCAST_NETS = length *length_register* reciprocal *g_length*8*.length_register* \
	tail_select *tail?_register* tail_address *r4_read?_address*
