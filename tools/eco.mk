# metal-only change on a routed flow run, with laypnr: the base run's final
# database, a file of edits (ECO_EDITS), the touched nets routed again by
# flow/metal_eco.tcl, then the flow's fill, final report and GDS merge in a
# run of its own; included by the top Makefile after the flow

ECO_BASE ?=
ECO_RUN ?= metal-eco
ECO_EDITS ?=
ECO_BASE_WORK = $(abspath $(ECO_BASE))
ECO_BASE_RESULTS = $(ECO_BASE_WORK)/results/ihp-sg13g2/mbe/base
ECO_WORK = $(abspath build/flow/$(ECO_RUN))
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/mbe/base
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/mbe/base

# The router cures antenna faults with metal bridges alone, because its
# default cure may add diodes or repeaters, which no metal-only change can.
ECO_ROUTE_ARGS = -bridge_antennas

.PHONY: metal-eco metal-eco-layout metal-eco-bad

# the base run is only read; the new run gets its floorplan derivation, the
# SRAM Liberty copies and the synthesized netlist, which sign-off compares
metal-eco:
	@test -n "$(ECO_BASE)" || { echo "metal-eco: ECO_BASE names no flow run"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "metal-eco: no routed layout in $(ECO_BASE_RESULTS)"; exit 1; }
	@test -n "$(ECO_EDITS)" -a -f "$(ECO_EDITS)" || { echo "metal-eco: no edit file $(ECO_EDITS)"; exit 1; }
	@test "$(ECO_WORK)" != "$(ECO_BASE_WORK)" || { echo "metal-eco: ECO_RUN is the base run"; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp -a $(ECO_BASE_WORK)/lib $(ECO_BASE_WORK)/floorplan $(ECO_WORK)/
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_BASE_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	mkdir -p $(ECO_LOGS)
	cp $(ECO_BASE_WORK)/logs/ihp-sg13g2/mbe/base/3_3_place_gp.log $(ECO_LOGS)/
	echo "$(ECO_BASE_WORK)" >$(ECO_WORK)/eco_base.txt
	$(MAKE) --no-print-directory FLOW_RUN=$(ECO_RUN) ECO_EDITS=$(abspath $(ECO_EDITS)) metal-eco-layout

metal-eco-layout:
	MBE_ECO_EDITS=$(abspath $(ECO_EDITS)) MBE_ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" MBE_ECO_REPORT=$(FLOW_WORK)/eco_report.txt \
	  MBE_ECO_USED=$(FLOW_WORK)/used_spares.txt \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=5_metal_eco >/dev/null \
	  || { grep -E '^\[ERROR' $(FLOW_LOGS)/5_metal_eco.log; tail -5 $(FLOW_LOGS)/5_metal_eco.log; exit 1; }
	cp $(FLOW_RESULTS)/eco_start.sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_MAKE) do-finish do-gds
	MBE_REPORT=$(FLOW_WORK)/6_final_report.txt MBE_STAGE=6_final MBE_STAGE_SDC=6_final.sdc MBE_PARASITICS=extraction \
	  MBE_SRAM_HOLD=$(FLOW_WORK)/6_final_sram_hold.tsv \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_6_final >/dev/null
	echo "from the logs" >>$(FLOW_WORK)/6_final_report.txt
	grep -hE 'DRT-0199|GRT-0012|GRT-0015' $(FLOW_LOGS)/5_metal_eco.log | tail -5 >>$(FLOW_WORK)/6_final_report.txt
	MBE_STAGE=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(abspath tools/route_check.tcl) RUN_LOG_NAME_STEM=route_check >/dev/null
	grep -hE 'DRT-0199|DRT-9905' $(FLOW_LOGS)/route_check.log >>$(FLOW_WORK)/6_final_report.txt
	$(MAKE) --no-print-directory FLOW_RUN=$(FLOW_RUN) $(FLOW_RESULTS)/6_final_dont_touch.txt \
	  -o $(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory FLOW_RUN=$(FLOW_RUN) $(FLOW_WORK)/layout.png \
	  -o $(FLOW_RESULTS)/6_final.def -o $(FLOW_RESULTS)/6_final.gds
	cat $(FLOW_WORK)/eco_report.txt $(FLOW_WORK)/6_final_report.txt

# The stage must stop on an edit file that adds a cell and on one that moves
# a cell, each planted in tests/cases/metal_eco_bad, before any routing.
ECO_BAD_CASES = add_cell move_cell

metal-eco-bad:
	@test -n "$(ECO_BASE)" || { echo "metal-eco-bad: ECO_BASE names no flow run"; exit 1; }
	for case in $(ECO_BAD_CASES); do \
	  $(MAKE) --no-print-directory metal-eco ECO_RUN=metal-eco-bad-$$case ECO_EDITS=tests/cases/metal_eco_bad/$$case.tcl \
	    >build/flow/metal-eco-bad-$$case.log 2>&1; test $$? -ne 0 || { echo "metal-eco-bad: $$case passed"; exit 1; }; \
	  grep -F '[ERROR FLW-0980] the edit file is not a metal-only change' build/flow/metal-eco-bad-$$case.log \
	    || { echo "metal-eco-bad: $$case not reported"; exit 1; }; \
	  ! test -f build/flow/metal-eco-bad-$$case/results/ihp-sg13g2/mbe/base/5_route.odb \
	    || { echo "metal-eco-bad: $$case was routed"; exit 1; }; \
	done
	@echo "metal-eco-bad: the added and the moved cell stop the stage"
