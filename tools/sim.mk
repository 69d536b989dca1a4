# simulation with poppy, included by the top Makefile

SIM_DIR ?= build/sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
PYTHON ?= python3

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELL_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# RTL runs use the behavioural clock gate of tests/models in place of the kit's cell
POPPY_RTL = poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(SIM_SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv -f rtl/files.f

.PHONY: sim sim-run xcheck scan-flush

# every run of the top-level testbench, as the design file lists them
# (SIM_DESIGN: design.json for grade 100, design125.json for grade 125), with the
# SRAM enable monitors bound into the macros; a run whose log does not count
# all eight monitors fails
SIM_ENABLE_MONITOR = tests/sram_enable/mbe_sram_enable_monitor.sv

SIM_DESIGN ?= design.json

sim:
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' \
	  >$(SIM_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/+test=//; s/ +seed=/_seed/; s/[^A-Za-z0-9_]/_/g'); \
	  $(POPPY_RTL) tb/mbe_tb.sv $(SIM_ENABLE_MONITOR) --top mbe_tb --seed $(SIM_SEED) $$run >$(SIM_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -1); \
	  grep -q '^macro enable monitors: 8,' $(SIM_DIR)/$$name.log || verdict="$${verdict:-no verdict}, no SRAM enable monitors"; \
	  printf '%-24s exit %d  %s\n' "$$run" $$status "$${verdict:-no verdict}"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done <$(SIM_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "sim: FAIL, $$failed runs"; exit 1; fi; \
	echo "sim: PASS, $$(wc -l <$(SIM_DIR)/runs.txt) runs"

# one run of the testbench with the SRAM enable monitors, on the source list
# SIM_RUN_RTL, so that a patched copy can be run; SIM_RUN_PLUSARGS adds the
# bench's own plusargs
SIM_RUN_RTL ?= rtl/files.f
SIM_RUN_TEST ?= resets
SIM_RUN_PLUSARGS ?=
SIM_RUN_LOG ?= $(SIM_DIR)/$(SIM_RUN_TEST).log

sim-run:
	mkdir -p $(dir $(SIM_RUN_LOG))
	poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(SIM_SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv -f $(SIM_RUN_RTL) tb/mbe_tb.sv $(SIM_ENABLE_MONITOR) \
	  --top mbe_tb --seed $(SIM_SEED) +test=$(SIM_RUN_TEST) $(SIM_RUN_PLUSARGS) >$(SIM_RUN_LOG) 2>&1

# the whole 540-line pan field (THROUGHPUT_FIELD_CASE), which needs a case
# store of 2**22 words and more cycles than the bench's watchdog allows
THROUGHPUT_FIELD_CASE ?= build/throughput/pan_field.hex
THROUGHPUT_FIELD_LOG ?= build/throughput/field.log

.PHONY: throughput-field-sim
throughput-field-sim:
	mkdir -p $(dir $(THROUGHPUT_FIELD_LOG))
	poppy sim --timescale 1ns/1ps +define+FUNCTIONAL +define+MBE_TB_CASE_WORDS=4194304 --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) $(SIM_SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv -f rtl/files.f tb/mbe_tb.sv \
	  --top mbe_tb --seed $(SIM_SEED) +test=pan +pan_case=$(THROUGHPUT_FIELD_CASE) +run_cycles=2000000 \
	  >$(THROUGHPUT_FIELD_LOG) 2>&1

# four-state run from an unknown start through both resets; XCHECK_BUG names a
# patch that the driver applies to a copy of the RTL
XCHECK_DIR ?= build/xcheck
XCHECK_BUG ?=
XCHECK_SOURCE ?= .

xcheck:
	$(PYTHON) scripts/run_xcheck.py --out $(XCHECK_DIR) --source $(XCHECK_SOURCE) $(if $(XCHECK_BUG),--bug $(XCHECK_BUG)) -- \
	  poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  $(SIM_SRAM_MODELS) --top mbe_xcheck_tb

# shift through every chain of the stitched netlist with the kit's cell models;
# SCAN_BUG names edits that the driver makes to a copy of the netlist
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_REPORT ?= $(FLOW_LOGS)/3_3_place_gp.log
SCAN_DIR ?= build/scan
SCAN_BUG ?=

scan-flush:
	$(PYTHON) scripts/run_scan_flush.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) --seed $(SIM_SEED) \
	  $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) $(if $(SCAN_BUG),--bug $(SCAN_BUG)) -- \
	  poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) tests/scan/mbe_scan_tb.sv --top mbe_scan_tb

# own unit test of the stall counter at a width of 4; STALL_COUNT_RTL names
# the folder of the module and its clock gate, STALL_COUNT_LOG the log
STALL_COUNT_RTL ?= rtl
STALL_COUNT_LOG ?= build/stall_count/unit.log

.PHONY: stall-count-sim
stall-count-sim:
	mkdir -p $(dir $(STALL_COUNT_LOG))
	poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) tests/models/sg13g2_slgcp_1.sv \
	  $(STALL_COUNT_RTL)/mbe_clock_gate.sv $(STALL_COUNT_RTL)/mbe_stall_count.sv \
	  tests/stall_count/mbe_stall_count_tb.sv --top mbe_stall_count_tb >$(STALL_COUNT_LOG) 2>&1

# workload run with the SRAM access monitor bound into the two wrappers;
# SRAM_COUNTS_RTL names the source list, so that a copy can be counted
SRAM_COUNTS_DIR ?= build/sram_counts
SRAM_COUNTS_RTL ?= rtl/files.f

.PHONY: sram-counts-sim
sram-counts-sim:
	mkdir -p $(SRAM_COUNTS_DIR)
	poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(SIM_SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv -f $(SRAM_COUNTS_RTL) tb/mbe_tb.sv \
	  tests/sram_counts/mbe_sram_monitor.sv --top mbe_tb --seed $(SIM_SEED) +test=workload \
	  $(if $(SRAM_COUNTS_PERIOD),+period_ns=$(SRAM_COUNTS_PERIOD)) >$(SRAM_COUNTS_DIR)/workload.log 2>&1

# planted faults of the memory test, with the project's own SRAM models in
# place of the kit's; MBIST_FAULTS_RTL names the source list, so that a
# patched copy can be run
MBIST_FAULTS_DIR ?= build/mbist_faults/rtl
MBIST_FAULTS_RTL ?= rtl/files.f
MBIST_FAULTS_MODELS = tests/mbist/mbe_fault_pkg.sv tests/mbist/mbe_fault_sram.sv \
	tests/mbist/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tests/mbist/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
	tests/mbist/mbe_mbist_monitor.sv

.PHONY: mbist-faults-sim
mbist-faults-sim:
	$(PYTHON) scripts/run_mbist_faults.py --out $(MBIST_FAULTS_DIR) -- \
	  poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --seed $(SIM_SEED) $(MBIST_FAULTS_MODELS) tests/models/sg13g2_slgcp_1.sv -f $(MBIST_FAULTS_RTL) \
	  tests/mbist/mbe_mbist_tb.sv --top mbe_mbist_tb

# the same faults on a gate-level netlist of the block, with the kit's cell
# models and the project's SRAM models in place of the macros: the clean run
# and the first fault of each class
MBIST_FAULTS_NETLIST_DIR ?= build/mbist_faults/netlist

.PHONY: mbist-faults-netlist-sim
mbist-faults-netlist-sim:
	$(PYTHON) scripts/run_mbist_faults.py --each-class --source $(MBIST_FAULTS_NETLIST) --out $(MBIST_FAULTS_NETLIST_DIR) -- \
	  poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --seed $(SIM_SEED) $(MBIST_FAULTS_MODELS) $(SIM_CELL_MODELS) $(MBIST_FAULTS_NETLIST) \
	  tests/mbist/mbe_mbist_tb.sv --top mbe_mbist_tb

# own unit test of the setup unit at the range extremes; SETUP_EXTREMES_RTL
# names the folder of the unit, its package and its clock gate
SETUP_EXTREMES_RTL ?= rtl
SETUP_EXTREMES_CASES ?= tests/cases/setup_extremes.hex
SETUP_EXTREMES_LOG ?= build/setup-extremes/unit.log

.PHONY: setup-extremes-sim
setup-extremes-sim:
	mkdir -p $(dir $(SETUP_EXTREMES_LOG))
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  tests/models/sg13g2_slgcp_1.sv $(SETUP_EXTREMES_RTL)/mbe_pkg.sv $(SETUP_EXTREMES_RTL)/mbe_clock_gate.sv \
	  $(SETUP_EXTREMES_RTL)/mbe_setup.sv tests/setup/mbe_setup_extremes_tb.sv --top mbe_setup_extremes_tb \
	  +cases=$(SETUP_EXTREMES_CASES) >$(SETUP_EXTREMES_LOG) 2>&1

# the direction search: one run of the search harness for each row of
# $(THROUGHPUT_SEARCH_DIR)/rows.txt, all rows at once on one thread each; the
# log of row N (from 0) is logs/N.log and ends with "simulator: exit STATUS"
THROUGHPUT_SEARCH_DIR ?= build/throughput-search
THROUGHPUT_SEARCH_SECONDS ?= 3600

.PHONY: throughput-search-sim
throughput-search-sim:
	rm -rf $(THROUGHPUT_SEARCH_DIR)/logs
	mkdir -p $(THROUGHPUT_SEARCH_DIR)/logs
	row=0; \
	while read -r plusargs; do \
	  log=$(THROUGHPUT_SEARCH_DIR)/logs/$$row.log; \
	  { timeout $(THROUGHPUT_SEARCH_SECONDS) poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads 1 --build-threads 1 \
	      $(SIM_SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv -f rtl/files.f tests/throughput/mbe_search_tb.sv \
	      --top mbe_search_tb --seed $(SIM_SEED) $$plusargs >$$log 2>&1; \
	    echo "simulator: exit $$?" >>$$log; } & \
	  row=$$((row + 1)); \
	done <$(THROUGHPUT_SEARCH_DIR)/rows.txt; \
	wait; \
	tail -qn 2 $(THROUGHPUT_SEARCH_DIR)/logs/*.log
