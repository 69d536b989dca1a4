# release 1.1 as an ECO on the routed 1.0 layout: gatesyn on the patched copy,
# then laypnr's netlist change, placement and routing of what changed on the
# 1.0 database, and the flow's own final report and GDS merge; included by the
# top Makefile after the flow

ECO_BASE_RUN ?= main
ECO_RUN ?= eco1
ECO_SYNTH = $(ECO_DIR)/synth
ECO_BASE_RESULTS = $(abspath build/flow/$(ECO_BASE_RUN))/results/ihp-sg13g2/mbe/base
ECO_WORK = $(abspath build/flow/$(ECO_RUN))
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/mbe/base
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/mbe/base

.PHONY: eco-synth eco eco-layout

# the patched copy, synthesized as 1.0 was, from the copy's root
eco-synth: eco-source
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && gatesyn $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH)) \
	  >$(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -40 $(abspath $(ECO_SYNTH))/synth.log; exit 1; }
	cat $(ECO_SYNTH)/reports/summary.txt

# the ECO run starts from the base run's final database, with the patched
# netlist as its synthesis result; the base run is never written
eco: eco-synth
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "eco: no routed 1.0 layout in $(ECO_BASE_RESULTS)"; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/eco
	cp -a $(ECO_BASE_RESULTS)/../../../../lib $(ECO_BASE_RESULTS)/../../../../floorplan $(ECO_WORK)/
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_SYNTH)/mbe.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SYNTH)/mbe.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(PYTHON) eco/scan_netlist.py --netlist $(ECO_SYNTH)/mbe.v --layout $(ECO_BASE_RESULTS)/6_final.v \
	  --out $(ECO_WORK)/eco/mbe_scan.v --new-flops $(ECO_WORK)/eco/new_flops.txt
	$(MAKE) --no-print-directory FLOW_RUN=$(ECO_RUN) FLOW_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
	  FLOW_SDC=constraints/mbe_func.sdc eco-layout

eco-layout:
	MBE_ECO_NETLIST=$(FLOW_WORK)/eco/mbe_scan.v MBE_ECO_REPORT_DIR=$(FLOW_WORK)/eco \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath tools/eco1.tcl) RUN_LOG_NAME_STEM=eco1 >/dev/null \
	  || { tail -20 $(FLOW_LOGS)/eco1.log; exit 1; }
	grep -E 'ECO-0(02[0-4]|1[0-9][0-9]|20[0-9])|follow_edits:|RSZ-00(32|38|39)' $(FLOW_LOGS)/eco1.log \
	  >$(FLOW_WORK)/eco/eco_summary.txt
	cat $(FLOW_WORK)/eco/eco_summary.txt
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report do-gds
	MBE_REPORT=$(FLOW_WORK)/6_final_report.txt MBE_STAGE=6_final MBE_STAGE_SDC=6_final.sdc MBE_PARASITICS=extraction \
	  MBE_SRAM_HOLD=$(FLOW_WORK)/6_final_sram_hold.tsv \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_6_final >/dev/null
	echo "from the logs" >>$(FLOW_WORK)/6_final_report.txt
	MBE_STAGE=6_final $(FLOW_MAKE) run RUN_SCRIPT=$(abspath tools/route_check.tcl) RUN_LOG_NAME_STEM=route_check >/dev/null
	grep -hE 'DRT-0199|DRT-9905' $(FLOW_LOGS)/route_check.log >>$(FLOW_WORK)/6_final_report.txt
	cat $(FLOW_WORK)/6_final_report.txt
	$(MAKE) --no-print-directory FLOW_RUN=$(FLOW_RUN) $(FLOW_WORK)/layout.png \
	  -o $(FLOW_RESULTS)/6_final.def -o $(FLOW_RESULTS)/6_final.gds
