# place and route with laypnr through OpenROAD-flow-scripts, included by the
# top Makefile; each run lives in build/flow/$(FLOW_RUN)

FLOW_HOME ?= /opt/orfs/flow
FLOW_RUN ?= main
FLOW_THREADS ?= 8
FLOW_NETLIST ?= build/synth/mbe.v
FLOW_SDC ?= build/synth/mbe.sdc
FLOW_PYTHON ?= python3

FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_LIBS = $(foreach cell,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_PLATFORM)/lib/$(cell)_$(corner).lib))
FLOW_WORK = $(abspath build/flow/$(FLOW_RUN))
FLOW_LEFS = $(foreach lef,sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
	$(FLOW_PLATFORM)/lef/$(lef).lef)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mbe/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mbe/base
FLOORPLAN_SCRIPTS = flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/post_floorplan.tcl \
	flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/post_global_place.tcl flow/spares.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/enable_tree.tcl flow/tie_merge.tcl
CTS_SCRIPTS = flow/pre_cts.tcl flow/clock_leaves.tcl flow/clock_trunk.tcl flow/sram_clock.tcl flow/branch_balance.tcl flow/clock_offset.tcl $(MBE_CORRECTIONS) flow/post_cts.tcl
ROUTE_SCRIPTS = flow/pre_global_route.tcl flow/post_global_route.tcl flow/decap.tcl

LAYPNR = /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) MBE_RUN=$(FLOW_WORK) MBE_PRODUCT=$(MBE_PRODUCT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# laypnr writes a database that OpenROAD cannot read, so every stage also gets a DEF
define flow_defs
	for odb in $(1); do \
	  ODB_FILE=$(FLOW_RESULTS)/$$odb.odb DEF_FILE=$(FLOW_RESULTS)/$$odb.def \
	    $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl \
	    >$(FLOW_LOGS)/def_$$odb.log 2>&1 || exit 1; \
	done
endef

.PHONY: floorplan place cts grt route gds views views-guard views-guard-bad check-flow

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/place_report.txt $(FLOW_WORK)/place.png

# floorplan from the netlist, then the netlist as the flow's synthesis result
$(FLOW_WORK)/floorplan/floorplan.mk: $(FLOW_NETLIST) flow/floorplan.py flow/pin_order.txt flow/settings/$(MBE_PRODUCT).mk
	mkdir -p $(FLOW_WORK)/floorplan
	echo $(MBE_PRODUCT) >$(FLOW_WORK)/product
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --settings flow/settings/$(MBE_PRODUCT).mk \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --cell-lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --macro-lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	  --macro-lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --pin-order flow/pin_order.txt --out $(FLOW_WORK)/floorplan

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/lib
	for lib in $(FLOW_SRAM_LIBS); do \
	  sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $$lib >$(FLOW_WORK)/lib/$$(basename $$lib); \
	done
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/floorplan/floorplan.mk $(FLOORPLAN_SCRIPTS)
	rm -f $(FLOW_RESULTS)/[1-9]_*.odb $(FLOW_RESULTS)/[1-9]_*.def $(FLOW_RESULTS)/[2-9]_*.sdc
	$(FLOW_MAKE) floorplan
	$(call flow_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_*.odb $(FLOW_RESULTS)/3_*.def
	$(FLOW_MAKE) place
	$(call flow_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place)
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb VERILOG_FILE=$(FLOW_RESULTS)/3_place.v \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl \
	  >$(FLOW_LOGS)/verilog_3_place.log 2>&1

# timing, hold-enable and broadcast trees, congestion, cells
$(FLOW_WORK)/place_report.txt: $(FLOW_RESULTS)/3_place.def flow/report_place.tcl
	MBE_REPORT=$@ MBE_STAGE=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) \
	  RUN_LOG_NAME_STEM=report_place >/dev/null
	echo "trial global route" >>$@
	grep -E 'GRT-(9038|9011|0018)' $(FLOW_LOGS)/report_place.log >>$@
	awk '/Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' $(FLOW_LOGS)/report_place.log >>$@
	cat $@

# the picture comes from OpenROAD, on the DEF
$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MBE_DEF=$(FLOW_RESULTS)/3_place.def MBE_IMAGE=$@ \
	  $(FLOW_MAKE) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture >/dev/null

# what CI holds the placed design to: constraints that match and reach every
# endpoint, a legal placement and connected supplies
check-flow: $(FLOW_RESULTS)/3_place.def
	MBE_RESULT=$(FLOW_WORK)/flow_checks.txt MBE_STAGE=3_place $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow >/dev/null
	if grep -hE 'STA-036[0-9]|STA-0471' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log; then \
	  echo "FAIL constraints: some match nothing" >>$(FLOW_WORK)/flow_checks.txt; \
	else \
	  echo "PASS constraints: every one matches" >>$(FLOW_WORK)/flow_checks.txt; \
	fi
	cat $(FLOW_WORK)/flow_checks.txt
	! grep -q '^FAIL' $(FLOW_WORK)/flow_checks.txt

# clock trees, the SRAM clock taps and timing repair at both corners
cts: $(FLOW_RESULTS)/4_cts.def $(FLOW_WORK)/4_cts_report.txt

# The tree's arguments replace the flow's own, so they repeat the cluster size
# of the configuration. Without a bound the tree builder spends skew on
# timing. The tree is built of buffers alone and without a set distance
# between them: inverters of mixed sizes every 200 um made a tree 28 levels
# deep whose skew the timer read at twice the builder's own figure.
FLOW_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -no_inverters

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/3_place.def $(CTS_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_*.odb $(FLOW_RESULTS)/4_*.def $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_MAKE) cts CTS_ARGS="$(FLOW_CTS_ARGS)"
	$(call flow_defs,4_1_cts 4_cts)

# global route with repair on its parasitics, then detailed route and fillers
grt: $(FLOW_RESULTS)/5_1_grt.def $(FLOW_WORK)/5_1_grt_report.txt
route: $(FLOW_RESULTS)/5_route.def $(FLOW_WORK)/5_1_grt_report.txt

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_RESULTS)/4_cts.def $(ROUTE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_*.odb $(FLOW_RESULTS)/5_*.def $(FLOW_RESULTS)/5_*.sdc
	$(FLOW_MAKE) do-5_1_grt
	$(call flow_defs,5_1_grt)

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_1_grt.def tools/post_route.tcl
	rm -f $(FLOW_RESULTS)/5_2_*.odb $(FLOW_RESULTS)/5_3_*.odb $(FLOW_RESULTS)/5_route.*
	$(FLOW_MAKE) do-5_2_route POST_DETAIL_ROUTE_TCL=$(abspath tools/post_route.tcl)
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_defs,5_2_route 5_3_fillcell 5_route)

# final report with extraction, netlist, DEF and SPEF, then the GDS merged
# with the SRAM layouts
gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/6_final_report.txt $(FLOW_WORK)/layout.png

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.def
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.gds

# the instances that no repair may touch, which the DEF does not carry, for
# the spare report
$(FLOW_RESULTS)/%_dont_touch.txt: $(FLOW_RESULTS)/%.def flow/dont_touch.tcl
	ODB_FILE=$(FLOW_RESULTS)/$*.odb LIST_FILE=$@ \
	  $(LAYPNR) -exit -no_init -threads 1 $(abspath flow/dont_touch.tcl) >$(FLOW_LOGS)/dont_touch_$*.log 2>&1

# stage reports: slack by corner, clock arrivals, SRAM hold, clock gates,
# trees, antennas, and from the logs the tree builder's summary, the
# overflow and the router's violations
MBE_PARASITICS_4_cts = placement
MBE_PARASITICS_5_1_grt = global_routing
MBE_PARASITICS_6_final = extraction

$(FLOW_WORK)/%_report.txt: $(FLOW_RESULTS)/%.def flow/report_stage.tcl flow/trees.tcl
	MBE_REPORT=$@ MBE_STAGE=$* MBE_STAGE_SDC=$*.sdc MBE_PARASITICS=$(MBE_PARASITICS_$*) \
	  MBE_SRAM_HOLD=$(FLOW_WORK)/$*_sram_hold.tsv \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_$* >/dev/null
	echo "from the logs" >>$@
	case $* in \
	  4_cts) grep -hE 'CTS-0901|CTS-0928|CTS-0017|FLW-094[1-5]|RSZ-0032' $(FLOW_LOGS)/4_1_cts.log >>$@;; \
	  5_1_grt) grep -hE 'GRT-90(38|10|11)|RSZ-00(32|38|40)|GRT-001[25]' $(FLOW_LOGS)/5_1_grt.log >>$@; \
	    awk '/Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' $(FLOW_LOGS)/5_1_grt.log >>$@;; \
	  6_final) grep -hE 'DRT-0199|GRT-0012|GRT-0015|GRT-0302' $(FLOW_LOGS)/5_2_route.log | tail -5 >>$@; \
	    MBE_STAGE=$* $(FLOW_MAKE) run RUN_SCRIPT=$(abspath tools/route_check.tcl) RUN_LOG_NAME_STEM=route_check >/dev/null; \
	    grep -hE 'DRT-0199|DRT-9905' $(FLOW_LOGS)/route_check.log >>$@;; \
	esac
	cat $@

# the routed layout seen from OpenROAD, with the supply grid left out
$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen MBE_DEF=$(FLOW_RESULTS)/6_final.def MBE_IMAGE=$@ \
	  MBE_IMAGE_WIDTH=1600 MBE_IMAGE_HIDDEN="$(ROUTED_IMAGE_HIDDEN)" \
	  $(FLOW_MAKE) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture_final >/dev/null
ROUTED_IMAGE_HIDDEN = Layers/Metal1 Rows/CoreSite Nets/Power Nets/Ground Misc/Instances/Pins \
	Misc/Instances/Names Misc/Regions

# hand-off views: the GDS merged with the SRAM layouts, abstract LEF, Liberty
# for each corner from a session of its own, netlist, SPEF for each corner,
# one SDC for each mode and the pin order. The Liberty views are written
# without the port driving cells, which would count into every arc, and the
# constraints name the slow library in them. The SDC views are resolved by
# OpenROAD on the routed layout, so that they stand alone in a chip's timing
# run. Their port delays count from the clock arrival inside the block, which
# differs by more than a factor of two between the corners, so each mode has a
# view for the slow corner and one for the fast corner. The files are named
# by the product of the run (MBE_VIEW_NAME of its settings), and each of its
# speed grades has its own SDC set (NAME:PERIOD in MBE_VIEW_GRADES).
VIEWS = $(FLOW_WORK)/views
VIEWS_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
VIEWS_SLOW_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(FLOW_SRAM_LIBS))
VIEWS_FAST_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(FLOW_SRAM_LIBS))

# The parasitics of every view are sign-off's own extraction of the layout,
# maximum RC at the slow corner and minimum RC at the fast one, taken from the
# parasitics folder of a sign-off run on these results. The flow's nominal
# 6_final.spef is not handed off.
VIEWS_SPEF_DIR ?= build/signoff/$(FLOW_RUN)/parasitics
VIEWS_SPEF_SLOW = $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef
VIEWS_SPEF_FAST = $(VIEWS_SPEF_DIR)/fast_1p32V_m40C.spef

# The views are written from a finished layout and never build one, because a
# copied run's stage files look out of date to make and would start the whole
# flow again from synthesis.
VIEWS_LAYOUT = 6_final.gds 6_final.odb 6_final.def 6_final.v 6_final.sdc

# Each Liberty session must have read its corner's parasitics, and without a
# warning or error. The guard judges the session's log alone, so that its
# planted faults need no layout.
define views_guard
	test -s "$(1)" || { echo "views: no session log $(1)"; exit 1; }; \
	grep -q '^read_spef .*/6_views.spef$$' "$(1)" \
	  || { echo "views: the $(2) Liberty view was written without parasitics"; exit 1; }; \
	if grep -E '^\[(WARNING|ERROR)' "$(1)"; then \
	  echo "views: the $(2) session did not read its parasitics cleanly"; exit 1; \
	fi
endef

views:
	test -n "$(MBE_VIEW_NAME)" -a -n "$(MBE_VIEW_GRADES)" \
	  || { echo "views: $(PRODUCT_SETTINGS) names no view prefix or grades (MBE_VIEW_NAME, MBE_VIEW_GRADES)"; exit 1; }
	for file in $(VIEWS_LAYOUT); do \
	  test -s $(FLOW_RESULTS)/$$file \
	    || { echo "views: no $$file in $(FLOW_RESULTS); the views need a finished layout (make gds)"; exit 1; }; \
	done
	for spef in $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST); do \
	  test -s $$spef || { echo "views: no sign-off parasitics $$spef (VIEWS_SPEF_DIR)"; exit 1; }; \
	done
	rm -rf $(VIEWS) $(FLOW_RESULTS)/mbe.lef $(FLOW_RESULTS)/mbe_slow.lib $(FLOW_RESULTS)/mbe_fast.lib
	mkdir -p $(VIEWS) $(FLOW_WORK)/views_sdc
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_views.odb
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc >$(FLOW_RESULTS)/6_views.sdc
	for corner in slow fast; do \
	  case $$corner in \
	    slow) spef=$(VIEWS_SPEF_SLOW);; \
	    fast) spef=$(VIEWS_SPEF_FAST);; \
	  esac; \
	  cp $$spef $(FLOW_RESULTS)/6_views.spef; \
	  $(FLOW_MAKE) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views || exit 1; \
	  cp $(FLOW_LOGS)/generate_abstract.log $(FLOW_LOGS)/generate_abstract_$$corner.log; \
	  $(call views_guard,$(FLOW_LOGS)/generate_abstract_$$corner.log,$$corner); \
	  test -s $(FLOW_RESULTS)/mbe_$$corner.lib || exit 1; \
	  cp $$spef $(VIEWS)/$(MBE_VIEW_NAME)_$$corner.spef; \
	done
	for grade in $(MBE_VIEW_GRADES); do for mode in func shift; do for corner in slow fast; do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  case $$corner in \
	    slow) libs="$(VIEWS_SLOW_LIBS)"; view=$(VIEWS)/$${name}_$$mode.sdc;; \
	    fast) libs="$(VIEWS_FAST_LIBS)"; view=$(VIEWS)/$${name}_$${mode}_fast.sdc;; \
	  esac; \
	  MBE_CLK_PERIOD=$$period \
	  MBE_DEF=$(FLOW_RESULTS)/6_final.def MBE_SPEF=$(VIEWS)/$(MBE_VIEW_NAME)_$$corner.spef MBE_LEFS="$(FLOW_LEFS)" \
	    MBE_LIBS="$$libs" MBE_SDC=$(abspath constraints/mbe_$$mode.sdc) MBE_WORK=$(FLOW_WORK)/views_sdc \
	    MBE_VIEW_SDC=$$view MBE_VIEW_MODE=$$mode MBE_VIEW_RUN=$(FLOW_RUN) \
	    MBE_VIEW_COMMIT=$(VIEWS_COMMIT) MBE_VIEW_CORNER=$$corner \
	    openroad -exit -no_init -threads 1 scripts/view_sdc.tcl >$(FLOW_LOGS)/view_sdc_$${name}_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_LOGS)/view_sdc_$${name}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	cp $(FLOW_RESULTS)/mbe.lef $(VIEWS)/$(MBE_VIEW_NAME).lef
	cp $(FLOW_RESULTS)/mbe_slow.lib $(VIEWS)/$(MBE_VIEW_NAME)_slow.lib
	cp $(FLOW_RESULTS)/mbe_fast.lib $(VIEWS)/$(MBE_VIEW_NAME)_fast.lib
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/$(MBE_VIEW_NAME).v
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/$(MBE_VIEW_NAME).gds
	cp $(FLOW_RESULTS)/6_final.def $(VIEWS)/$(MBE_VIEW_NAME).def
	cp flow/pin_order.txt $(VIEWS)/
	ls -l $(VIEWS)

# one session log at a time, as make views judges each corner
views-guard:
	@$(call views_guard,$(VIEWS_LOG),$(VIEWS_CORNER))

# The guard must pass on the slow session of a finished run (an excerpt in
# tools/logs) and fail on copies of it without the read of the parasitics,
# with the flow's nominal SPEF read instead, with a warning from the read of
# a SPEF whose pins the layout lacks, and on a missing log.
VIEWS_GUARD_LOG = tools/logs/generate_abstract_slow.log
VIEWS_GUARD_BAD = build/views-guard-bad

define views_guard_fails
	$(MAKE) --no-print-directory views-guard VIEWS_LOG=$(1) VIEWS_CORNER=slow >$(1).txt 2>&1; test $$? -ne 0
	grep -Fx '$(2)' $(1).txt
endef

views-guard-bad:
	rm -rf $(VIEWS_GUARD_BAD)
	mkdir -p $(VIEWS_GUARD_BAD)
	$(MAKE) --no-print-directory views-guard VIEWS_LOG=$(VIEWS_GUARD_LOG) VIEWS_CORNER=slow
	sed -e '/^read_spef /d' $(VIEWS_GUARD_LOG) >$(VIEWS_GUARD_BAD)/no_spef.log
	$(call views_guard_fails,$(VIEWS_GUARD_BAD)/no_spef.log,views: the slow Liberty view was written without parasitics)
	sed -e '/^read_spef /s|/6_views\.spef$$|/6_final.spef|' $(VIEWS_GUARD_LOG) >$(VIEWS_GUARD_BAD)/nominal.log
	grep -q '^read_spef .*/6_final\.spef$$' $(VIEWS_GUARD_BAD)/nominal.log
	$(call views_guard_fails,$(VIEWS_GUARD_BAD)/nominal.log,views: the slow Liberty view was written without parasitics)
	sed -e '/^read_spef /{p;s|^read_spef \(.*\)$$|[WARNING STA-1652] \1 line 289300, pin scan_en_tree_1_964:14 not found.|;}' \
	  $(VIEWS_GUARD_LOG) >$(VIEWS_GUARD_BAD)/warning.log
	grep -q '^\[WARNING STA-1652\]' $(VIEWS_GUARD_BAD)/warning.log
	$(call views_guard_fails,$(VIEWS_GUARD_BAD)/warning.log,views: the slow session did not read its parasitics cleanly)
	$(call views_guard_fails,$(VIEWS_GUARD_BAD)/missing.log,views: no session log $(VIEWS_GUARD_BAD)/missing.log)
	@echo "views-guard-bad: the session without parasitics, with the nominal SPEF, with a warning and without a log fail"
