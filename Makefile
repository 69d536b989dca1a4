PYTHON ?= python3
comma := ,

.PHONY: all model sim

all: place

# RESULTS names a flow run by its results folder, as the sign-off command's
# -D results does, so that the own checks judge the same layout
ifneq ($(RESULTS),)
override FLOW_WORK := $(abspath $(RESULTS)/../../../..)
override FLOW_RUN := $(notdir $(FLOW_WORK))
endif

# Two products share the flow: mbe, the release 1.8 block, and mbe_compact,
# the compact derivative, each with its own settings in flow/settings. A
# flow run keeps its product in its folder from the floorplan on, and a new
# run takes MBE_PRODUCT (mbe when unset). The derivative's runs default to
# the folder build/flow/compact.
ifeq ($(origin FLOW_RUN),undefined)
FLOW_RUN := $(if $(filter mbe_compact,$(MBE_PRODUCT)),compact,main)
endif
RUN_PRODUCT := $(shell cat $(or $(FLOW_WORK),build/flow/$(FLOW_RUN))/product 2>/dev/null)
MBE_PRODUCT ?= $(or $(RUN_PRODUCT),mbe)
ifneq ($(RUN_PRODUCT),)
ifneq ($(RUN_PRODUCT),$(MBE_PRODUCT))
$(error flow run $(FLOW_RUN) holds the product $(RUN_PRODUCT), not $(MBE_PRODUCT))
endif
endif
PRODUCT_SETTINGS = flow/settings/$(MBE_PRODUCT).mk
include $(PRODUCT_SETTINGS)

include tools/synth.mk tools/flow.mk tools/eco.mk

# reference model self-checks, then the test cases that it generates
model:
	cd model && $(PYTHON) -c 'import test_model as t; [getattr(t, n)() for n in dir(t) if n.startswith("test_")]'
	$(PYTHON) model/make_cases.py

# the simulator's commands live with the other tool settings
-include tools/sim.mk
ifeq ($(wildcard tools/sim.mk),)
sim:
	@echo "sim: tools/sim.mk, which runs the testbench in the simulator, is missing" >&2
	@exit 1
endif

# worst setup and hold of the paths through the spares that a metal-only
# change used, and the clock arrival of a spare flop against the register
# that it clones, at the slow and fast corners with sign-off's parasitics of
# the layout (ECO_PATHS_SPEF_DIR); a report, which fails when a used spare
# lies on no timed path and drives no constant
ECO_PATHS_RUN ?= metal-eco
ECO_PATHS_USED ?= build/flow/$(ECO_PATHS_RUN)/used_spares.txt
ECO_PATHS_SPEF_DIR ?= build/signoff/$(ECO_PATHS_RUN)/parasitics
ECO_PATHS_DIR ?= build/reports/$(ECO_PATHS_RUN)

.PHONY: metal-eco-paths metal-eco-paths-bad
metal-eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  case $$corner in \
	    slow*) libs="$(call report_libs,slow_1p08V_125C)";; \
	    fast*) libs="$(call report_libs,fast_1p32V_m40C)";; \
	  esac; \
	  MBE_DEF=build/flow/$(ECO_PATHS_RUN)/results/ihp-sg13g2/mbe/base/6_final.def MBE_LEFS="$(REPORT_LEFS)" \
	    MBE_LIBS="$$libs" MBE_SPEF=$(ECO_PATHS_SPEF_DIR)/$$corner.spef \
	    MBE_SDC=constraints/mbe_func.sdc MBE_WORK=$(ECO_PATHS_DIR) MBE_ECO_USED=$(ECO_PATHS_USED) \
	    openroad -exit -no_init -threads 1 scripts/eco_paths.tcl >$(ECO_PATHS_DIR)/eco_paths_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PATHS|ERROR) ' $(ECO_PATHS_DIR)/eco_paths_$$corner.log | sed -e "s/^/$$corner /"; \
	  test $$status -eq 0 || exit 1; \
	done

# the report must fail on a list that names an unused spare inverter
metal-eco-paths-bad:
	mkdir -p build/reports/eco-paths-bad
	{ cat $(ECO_PATHS_USED); echo spare_0_inv_1; } >build/reports/eco-paths-bad/used_spares.txt
	$(MAKE) --no-print-directory metal-eco-paths ECO_PATHS_USED=build/reports/eco-paths-bad/used_spares.txt \
	  ECO_PATHS_DIR=build/reports/eco-paths-bad >build/reports/eco-paths-bad/report.log 2>&1; test $$? -ne 0
	grep -F 'PATHS spare_0_inv_1 through setup none' build/reports/eco-paths-bad/report.log
	grep -F 'ERROR 2 queries of used spares found no timed path' build/reports/eco-paths-bad/report.log
	@echo "metal-eco-paths-bad: the unused spare is reported"

# the placed design against the floorplan and scan targets; the check judges
# the layout as it stands and never remakes it, because the sign-off's faults
# run it on a copied flow run whose files are older than the scripts
CHECK_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
.PHONY: check-floorplan
check-floorplan:
	@test -f $(CHECK_FLOORPLAN_DEF) || { echo "check-floorplan: no layout $(CHECK_FLOORPLAN_DEF)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --floorplan $(FLOW_WORK)/floorplan/floorplan.txt --settings $(PRODUCT_SETTINGS)

# the check must fail on a layout that breaks its targets, naming each fault
# planted in tests/cases/floorplan_bad (expected.txt)
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p build/flow
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/mbe.def \
	  --config tests/cases/floorplan_bad/config.mk --settings flow/settings/mbe.mk $(addprefix --lef ,$(FLOW_LEFS)) \
	  >build/flow/check_floorplan_bad.txt; test $$? -eq 1
	while read -r item; do \
	  grep -qF "FAIL $$item:" build/flow/check_floorplan_bad.txt || { echo "not reported: $$item"; exit 1; }; \
	done <tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: every planted fault reported"

# Release 1.8 rebuilt from main must equal run m13, the release 1.8 layout,
# by the digests of its DEF files in DEF_REFERENCE, which make def-reference
# writes from a flow run (DEF_REFERENCE_RUN). The compare applies to the
# release 1.8 block alone, and must fail on a DEF with one cell moved.
DEF_REFERENCE = tests/fixtures/release_1.8/def_digests.txt
DEF_REFERENCE_RUN ?=
DEF_STAGES ?= 3_place 6_final
DEF_BAD = build/def-compare-bad

.PHONY: def-reference def-compare def-compare-bad
def-reference:
	@test -n "$(DEF_REFERENCE_RUN)" || { echo "def-reference: name the flow run as DEF_REFERENCE_RUN"; exit 1; }
	$(PYTHON) scripts/def_digest.py --reference $(DEF_REFERENCE) --write $(DEF_REFERENCE_RUN) \
	  --results build/flow/$(DEF_REFERENCE_RUN)/results/ihp-sg13g2/mbe/base $(addprefix --stage ,3_place 6_final)

def-compare:
	@test "$(MBE_PRODUCT)" = mbe || { echo "def-compare: the digests are release 1.8's, and $(FLOW_RUN) holds $(MBE_PRODUCT)"; exit 1; }
	$(PYTHON) scripts/def_digest.py --reference $(DEF_REFERENCE) --results $(FLOW_RESULTS) $(addprefix --stage ,$(DEF_STAGES))

def-compare-bad:
	@test -f $(FLOW_RESULTS)/3_place.def || { echo "def-compare-bad: no placed layout in $(FLOW_RESULTS)"; exit 1; }
	rm -rf $(DEF_BAD)
	mkdir -p $(DEF_BAD)
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / PLACED \( / {sub(/ PLACED \( [0-9]+ /, " PLACED ( 480 "); done = 1} {print}' \
	  $(FLOW_RESULTS)/3_place.def >$(DEF_BAD)/3_place.def
	! cmp -s $(FLOW_RESULTS)/3_place.def $(DEF_BAD)/3_place.def
	$(PYTHON) scripts/def_digest.py --reference $(DEF_REFERENCE) --results $(DEF_BAD) --stage 3_place >$(DEF_BAD)/compare.txt; \
	  test $$? -eq 1
	grep -E '^FAIL 3_place: [0-9a-f]{16} differs from aa256434cf0461e6$$' $(DEF_BAD)/compare.txt
	@echo "def-compare-bad: the moved cell is reported"

# The floorplan script must stop on a netlist that fills the derivative's
# frozen core above its guard: the synthesized netlist with 8,000 delay
# cells more (about 130,000 um2) in the top module.
FLOORPLAN_GUARD_BAD = build/floorplan-guard-bad
.PHONY: floorplan-guard-bad
floorplan-guard-bad: $(FLOW_NETLIST)
	rm -rf $(FLOORPLAN_GUARD_BAD)
	mkdir -p $(FLOORPLAN_GUARD_BAD)
	awk '/^module mbe[ (]/ {top = 1} top && /^endmodule/ {for (i = 0; i < 8000; i++) print "  sg13g2_dlygate4sd3_1 guard_" i " ();"; top = 0} {print}' \
	  $(FLOW_NETLIST) >$(FLOORPLAN_GUARD_BAD)/mbe.v
	$(PYTHON) flow/floorplan.py --netlist $(FLOORPLAN_GUARD_BAD)/mbe.v --settings flow/settings/mbe_compact.mk \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --cell-lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach cell,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,--macro-lef $(FLOW_PLATFORM)/lef/$(cell).lef) \
	  --pin-order flow/pin_order.txt --out $(FLOORPLAN_GUARD_BAD)/floorplan >$(FLOORPLAN_GUARD_BAD)/floorplan.log 2>&1; \
	  test $$? -ne 0
	grep -E '^the netlist fills 7[3-9]\.[0-9]% of the frozen core, outside 67% to 73%$$' $(FLOORPLAN_GUARD_BAD)/floorplan.log
	@echo "floorplan-guard-bad: the overfilled netlist is stopped"

# continuous integration: the model and its cases, the bench with mutants and
# coverage, the bench at the grade 125 period, the bench again in the simulator with the RTL's assertions live,
# the four-state reset check, the unit test of the stall counter,
# the SRAM access counts of the workload, the bad inputs of the pan
# throughput, the planted faults of the memory test, the proof of mutant 29,
# the planted faults of the copy and running-sum checks, the setup unit at
# the range extremes with its narrower copy, and the others
# that need no layout, then the
# flow through placement of both products with their checks, release 1.8's
# placement against its digest, the placed netlists with their stitched
# chains proved equal to the RTL, and the early sign-off on each placed
# layout, release 1.8's in both grades
.PHONY: ci ci-function
ci-function:
	cd model && $(PYTHON) test_model.py
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	signoff run signoff/mbe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	signoff run signoff/mbe125.toml --only lock,design,bench --out build/signoff/ci-function125
	$(MAKE) sim
	$(MAKE) xcheck
	$(MAKE) stall-count-test
	$(MAKE) stall-count-test-bad
	$(MAKE) sram-counts
	$(MAKE) sram-counts-bad
	$(MAKE) throughput-bad
	$(MAKE) mbist-faults
	$(MAKE) mbist-faults-bad
	$(MAKE) sram-enables-bad
	$(MAKE) mutant29-proof
	$(MAKE) mutant29-proof-bad
	$(MAKE) copy-assert-bad
	$(MAKE) runsum-assert-bad
	$(MAKE) setup-extremes
	$(MAKE) setup-extremes-bad
	$(MAKE) views-guard-bad

ci: ci-function place check-floorplan check-floorplan-bad check-flow
	$(MAKE) def-compare DEF_STAGES=3_place
	$(MAKE) def-compare-bad
	$(MAKE) floorplan-guard-bad
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_RESULTS)/3_place.v EQUIV_SCAN=1 EQUIV_DIR=$(FLOW_WORK)/equivalence
	signoff run signoff/mbe.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/ci-early
	signoff run signoff/mbe125.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/ci-early125
	$(MAKE) FLOW_RUN=compact MBE_PRODUCT=mbe_compact place
	$(MAKE) FLOW_RUN=compact check-floorplan
	$(MAKE) FLOW_RUN=compact check-flow
	$(MAKE) equivalence EQUIV_NETLIST=build/flow/compact/results/ihp-sg13g2/mbe/base/3_place.v EQUIV_SCAN=1 \
	  EQUIV_DIR=build/flow/compact/equivalence
	signoff run signoff/mbe_compact.toml --early build/flow/compact/results/ihp-sg13g2/mbe/base/3_place.def \
	  --out build/signoff/ci-early-compact

# the README's picture, reduced from the flow's picture of the layout
LAYOUT_PICTURE ?= $(firstword $(wildcard $(FLOW_WORK)/layout.png) $(FLOW_WORK)/place.png)
.PHONY: layout-picture
layout-picture:
	convert $(LAYOUT_PICTURE) -resize 800x -colors 64 -strip doc/layout.png

# hand-off and clock reports on the latest layout of the flow run: the hand-off
# table at the slow corner in every mode, then clock latency, skew and
# utilization at each corner in the func mode
REPORT_DIR ?= build/reports/$(FLOW_RUN)
REPORT_DEF ?= $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))
REPORT_SPEF_DIR ?=
REPORT_THREADS ?= 1
REPORT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
REPORT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
REPORT_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
REPORT_LEFS = $(foreach lef,sg13g2_tech sg13g2_stdcell $(REPORT_MACROS),$(REPORT_PLATFORM)/lef/$(lef).lef)
report_libs = $(REPORT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(REPORT_MACROS),$(REPORT_PLATFORM)/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)
report_spef = $(if $(REPORT_SPEF_DIR),$(REPORT_SPEF_DIR)/$(1).spef)
REPORT_HOLD_SOURCES = *u_scheduler.conflict$$* *u_stall.output_full$$* *u_stall.setup_busy$$*
REPORT_BROADCAST = length=*length_register* reciprocal=*g_length*8*.length_register* \
	tail_select=*tail?_register* tail_address=*r4_read?_address*
REPORT_SESSION = MBE_DEF=$(REPORT_DEF) MBE_LEFS="$(REPORT_LEFS)" MBE_WORK=$(REPORT_DIR) \
	MBE_RCX_RULES=$(REPORT_PLATFORM)/rcx_patterns.rules MBE_RC_TCL=$(REPORT_PLATFORM)/setRC.tcl

.PHONY: reports
reports:
	@test -n "$(REPORT_DEF)" || { echo "reports: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/handoff_report.py --def $(REPORT_DEF) $(addprefix --lef ,$(REPORT_LEFS)) \
	  $(addprefix --lib ,$(call report_libs,slow_1p08V_125C)) \
	  --sdc func=constraints/mbe_func.sdc --sdc shift=constraints/mbe_shift.sdc \
	  $(if $(REPORT_SPEF_DIR),--spef $(call report_spef,slow_1p08V_125C)) \
	  --rcx-rules $(REPORT_PLATFORM)/rcx_patterns.rules --rc-tcl $(REPORT_PLATFORM)/setRC.tcl \
	  $(foreach source,$(REPORT_HOLD_SOURCES),--hold-source '$(source)') \
	  $(foreach net,$(REPORT_BROADCAST),--broadcast '$(net)') \
	  --threads $(REPORT_THREADS) --work $(REPORT_DIR) --out $(REPORT_DIR)/handoff.txt
	pids=""; for corner in $(REPORT_CORNERS); do \
	  case $$corner in \
	    slow*) libs="$(call report_libs,slow_1p08V_125C)"; spef="$(call report_spef,slow_1p08V_125C)";; \
	    typ*) libs="$(call report_libs,typ_1p20V_25C)"; spef="$(call report_spef,typ_1p20V_25C)";; \
	    fast*) libs="$(call report_libs,fast_1p32V_m40C)"; spef="$(call report_spef,fast_1p32V_m40C)";; \
	  esac; \
	  $(REPORT_SESSION) MBE_LIBS="$$libs" MBE_SPEF="$$spef" MBE_SDC=constraints/mbe_func.sdc \
	    openroad -exit -no_init -threads 1 scripts/clock_report.tcl >$(REPORT_DIR)/clock_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	$(PYTHON) scripts/clock_table.py $(addprefix $(REPORT_DIR)/clock_,$(addsuffix .log,$(REPORT_CORNERS))) \
	  >$(REPORT_DIR)/clocks.txt || failed=1; \
	cat $(REPORT_DIR)/clocks.txt; \
	pids=""; for corner in slow fast; do for mode in func shift; do \
	  case $$corner in \
	    slow) libs="$(call report_libs,slow_1p08V_125C)"; spef="$(call report_spef,slow_1p08V_125C)";; \
	    fast) libs="$(call report_libs,fast_1p32V_m40C)"; spef="$(call report_spef,fast_1p32V_m40C)";; \
	  esac; \
	  $(REPORT_SESSION) MBE_LIBS="$$libs" MBE_SPEF="$$spef" MBE_SDC=constraints/mbe_$$mode.sdc \
	    openroad -exit -no_init -threads 1 scripts/tree_report.tcl >$(REPORT_DIR)/tree_$${corner}_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(PYTHON) scripts/tree_table.py $(foreach c,slow fast,$(foreach m,func shift,$(REPORT_DIR)/tree_$(c)_$(m).log)) \
	  >$(REPORT_DIR)/trees.txt || failed=1; \
	cat $(REPORT_DIR)/trees.txt; \
	$(PYTHON) scripts/cell_classes.py --def $(REPORT_DEF) --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  >$(REPORT_DIR)/cells.txt || failed=1; \
	cat $(REPORT_DIR)/cells.txt; \
	test $$failed -eq 0

# levels of the clk tree at the slow corner: each net's level, class
# (ungated trunk, gated intermediate, leaf) and driver, with the worst slew
# at its loads, and a summary by class and cell
.PHONY: clock-levels
clock-levels:
	@test -n "$(REPORT_DEF)" || { echo "clock-levels: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SPEF="$(call report_spef,slow_1p08V_125C)" \
	  MBE_SDC=constraints/mbe_func.sdc openroad -exit -no_init -threads 1 scripts/clock_levels.tcl \
	  >$(REPORT_DIR)/clock_levels.log 2>&1
	grep -E '^(NET|LEVELS) ' $(REPORT_DIR)/clock_levels.log >$(REPORT_DIR)/clock_levels.txt
	grep '^LEVELS ' $(REPORT_DIR)/clock_levels.txt

# the clk register spread at the slow corner: the earliest and latest
# registers with their clock gates and tree depth, and the spread between
# and within the gated branches, judged against CLOCK_SPREAD_MAX ns
CLOCK_SPREAD_MAX ?= 0.25
.PHONY: clock-spread clock-spread-bad
clock-spread:
	@test -n "$(REPORT_DEF)" || { echo "clock-spread: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SPEF="$(call report_spef,slow_1p08V_125C)" \
	  MBE_SDC=constraints/mbe_func.sdc openroad -exit -no_init -threads 1 scripts/clock_spread.tcl \
	  >$(REPORT_DIR)/clock_spread.log 2>&1; status=$$?; \
	grep -E '^(SPREAD|EARLIEST|LATEST|DEPTH|BRANCH|BRANCHES) ' $(REPORT_DIR)/clock_spread.log >$(REPORT_DIR)/clock_spread.txt; \
	grep -E '^(SPREAD|BRANCHES) ' $(REPORT_DIR)/clock_spread.txt; \
	$(PYTHON) scripts/clock_spread.py --max $(CLOCK_SPREAD_MAX) $(REPORT_DIR)/clock_spread.log || exit 1; \
	test $$status -eq 0 || { echo "FAIL the clock spread session ended with $$status"; exit 1; }

# the judge must pass the session's log and fail on copies of it with the
# latest register moved to 0.26 ns after the earliest, cut off before the
# branch count, with an unparsed line and with an error of the session
CLOCK_SPREAD_BAD = build/clock-spread-bad

define clock_spread_fails
	$(PYTHON) scripts/clock_spread.py --max $(CLOCK_SPREAD_MAX) $(CLOCK_SPREAD_BAD)/$(1).log \
	  >$(CLOCK_SPREAD_BAD)/$(1).txt; test $$? -eq 1
	grep -F '$(2)' $(CLOCK_SPREAD_BAD)/$(1).txt
endef

clock-spread-bad:
	@test -f $(REPORT_DIR)/clock_spread.log || { echo "clock-spread-bad: run make clock-spread first"; exit 1; }
	rm -rf $(CLOCK_SPREAD_BAD)
	mkdir -p $(CLOCK_SPREAD_BAD)
	$(PYTHON) scripts/clock_spread.py --max $(CLOCK_SPREAD_MAX) $(REPORT_DIR)/clock_spread.log
	awk '/^SPREAD / {low = $$4} /^LATEST / && !moved {$$2 = sprintf("%.3f", low + 0.26); moved = 1} {print}' \
	  $(REPORT_DIR)/clock_spread.log >$(CLOCK_SPREAD_BAD)/moved.log
	$(call clock_spread_fails,moved,FAIL clk register spread at the slow corner 0.260 ns)
	grep -v '^BRANCHES ' $(REPORT_DIR)/clock_spread.log >$(CLOCK_SPREAD_BAD)/cut.log
	$(call clock_spread_fails,cut,no BRANCHES line: the log is cut off)
	{ cat $(REPORT_DIR)/clock_spread.log; echo 'LATEST 2.177 ns, 10 levels'; } >$(CLOCK_SPREAD_BAD)/unparsed.log
	$(call clock_spread_fails,unparsed,unparsed line: LATEST 2.177 ns$(comma) 10 levels)
	{ grep '^SESSION ' $(REPORT_DIR)/clock_spread.log; echo 'ERROR no clk register found'; } >$(CLOCK_SPREAD_BAD)/error.log
	$(call clock_spread_fails,error,ERROR no clk register found)
	@echo "clock-spread-bad: the moved register, the cut-off log, the unparsed line and the session error fail"

# every gated branch of both clocks at the slow and the fast corner: gate,
# place, input arrival, branch delay, registers and extent, with the register
# spread of each clock and the ctl_clk mean against the clk mean, which
# must lie within BRANCH_OFFSET_MAX ns of it at both corners
BRANCH_CORNERS = slow_1p08V_125C fast_1p32V_m40C
BRANCH_OFFSET_MAX ?= 0.10
.PHONY: branch-table branch-table-bad
branch-table:
	@test -n "$(REPORT_DEF)" || { echo "branch-table: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	pids=""; for corner in $(BRANCH_CORNERS); do \
	  case $$corner in \
	    slow*) libs="$(call report_libs,slow_1p08V_125C)"; spef="$(call report_spef,slow_1p08V_125C)";; \
	    fast*) libs="$(call report_libs,fast_1p32V_m40C)"; spef="$(call report_spef,fast_1p32V_m40C)";; \
	  esac; \
	  $(REPORT_SESSION) MBE_LIBS="$$libs" MBE_SPEF="$$spef" MBE_SDC=constraints/mbe_func.sdc \
	    openroad -exit -no_init -threads 1 scripts/branch_table.tcl >$(REPORT_DIR)/branch_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	$(PYTHON) scripts/branch_table.py $(foreach c,$(BRANCH_CORNERS),$(REPORT_DIR)/branch_$(c).log) \
	  --label "$(notdir $(REPORT_DEF)) of $(FLOW_RUN)" --offset-max $(BRANCH_OFFSET_MAX) \
	  >$(REPORT_DIR)/branch_table.txt || failed=1; \
	grep -E '^(CLOCK|OFFSET|FAIL)' $(REPORT_DIR)/branch_table.txt; \
	test $$failed -eq 0

# the table must fail on a log cut off before its count, on one with an
# unparsed line and on a fast corner whose ctl_clk registers all come 0.15 ns
# later, while the slow corner passes
branch-table-bad:
	@test -f $(REPORT_DIR)/branch_slow_1p08V_125C.log || { echo "branch-table-bad: run make branch-table first"; exit 1; }
	mkdir -p build/branch-table-bad
	grep -v '^BRANCHES ' $(REPORT_DIR)/branch_slow_1p08V_125C.log >build/branch-table-bad/cut.log
	$(PYTHON) scripts/branch_table.py build/branch-table-bad/cut.log $(REPORT_DIR)/branch_fast_1p32V_m40C.log \
	  >build/branch-table-bad/cut.txt; test $$? -eq 1
	grep -F 'no BRANCHES line: the log is cut off' build/branch-table-bad/cut.txt
	{ cat $(REPORT_DIR)/branch_fast_1p32V_m40C.log; echo 'BRANCH clk rtl gate'; } >build/branch-table-bad/unparsed.log
	$(PYTHON) scripts/branch_table.py $(REPORT_DIR)/branch_slow_1p08V_125C.log build/branch-table-bad/unparsed.log \
	  >build/branch-table-bad/unparsed.txt; test $$? -eq 1
	grep -F 'unparsed line: BRANCH clk rtl gate' build/branch-table-bad/unparsed.txt
	awk '$$1 == "BRANCH" && $$2 == "ctl_clk" { \
	  for (field = 9; field <= 11; field++) $$field = sprintf("%.4f", $$field + 0.15); \
	  if ($$7 >= 0) $$7 = sprintf("%.4f", $$7 + 0.15) } {print}' \
	  $(REPORT_DIR)/branch_fast_1p32V_m40C.log >build/branch-table-bad/late.log
	$(PYTHON) scripts/branch_table.py $(REPORT_DIR)/branch_slow_1p08V_125C.log build/branch-table-bad/late.log \
	  --offset-max $(BRANCH_OFFSET_MAX) >build/branch-table-bad/late.txt; test $$? -eq 1
	grep -F 'FAIL OFFSET fast: the ctl_clk register mean lies' build/branch-table-bad/late.txt
	! grep -F 'FAIL OFFSET slow' build/branch-table-bad/late.txt
	@echo "branch-table-bad: the cut-off log, the unparsed line and the late ctl_clk at the fast corner are reported"

# Corrections of the clock balance from a routed flow run (FLOW_RUN): its
# tree step's own estimate (balance_survey.txt) against sign-off's arrivals
# in the branch table of make branch-table on the same run. The file is read
# by the tree step of the next run. With BALANCE_DAMPING below 1 the new
# value moves only that share of the way from the corrections that built the
# run (BALANCE_BUILT, the product's file).
BALANCE_CORRECTIONS_OUT ?= $(MBE_CORRECTIONS)
BALANCE_DAMPING ?= 1
BALANCE_BUILT ?= $(MBE_CORRECTIONS)
.PHONY: balance-corrections balance-corrections-bad
balance-corrections:
	@test -f $(FLOW_WORK)/balance_survey.txt || { echo "balance-corrections: no survey in $(FLOW_WORK)"; exit 1; }
	$(PYTHON) scripts/balance_corrections.py --survey $(FLOW_WORK)/balance_survey.txt \
	  --branches $(REPORT_DIR)/branch_slow_1p08V_125C.log --fast-branches $(REPORT_DIR)/branch_fast_1p32V_m40C.log \
	  --run $(FLOW_RUN) $(if $(filter-out 1,$(BALANCE_DAMPING)),--built $(BALANCE_BUILT) --damping $(BALANCE_DAMPING)) \
	  >build/balance_corrections.txt
	mv build/balance_corrections.txt $(BALANCE_CORRECTIONS_OUT)

# the corrections must fail on a survey with an unparsed line and on a branch
# table that lacks a gate of the survey
balance-corrections-bad:
	@test -f $(FLOW_WORK)/balance_survey.txt || { echo "balance-corrections-bad: no survey in $(FLOW_WORK)"; exit 1; }
	mkdir -p build/balance-corrections-bad
	{ cat $(FLOW_WORK)/balance_survey.txt; echo 'SINK gate'; } >build/balance-corrections-bad/survey.txt
	$(PYTHON) scripts/balance_corrections.py --survey build/balance-corrections-bad/survey.txt \
	  --branches $(REPORT_DIR)/branch_slow_1p08V_125C.log --fast-branches $(REPORT_DIR)/branch_fast_1p32V_m40C.log \
	  --run bad >/dev/null 2>build/balance-corrections-bad/unparsed.txt; test $$? -eq 1
	grep -F 'unparsed line: SINK gate' build/balance-corrections-bad/unparsed.txt
	grep -v 'u_geometry.u_output_gate.u_cell ' $(REPORT_DIR)/branch_slow_1p08V_125C.log >build/balance-corrections-bad/slow.log
	$(PYTHON) scripts/balance_corrections.py --survey $(FLOW_WORK)/balance_survey.txt \
	  --branches build/balance-corrections-bad/slow.log --fast-branches $(REPORT_DIR)/branch_fast_1p32V_m40C.log \
	  --run bad >/dev/null 2>build/balance-corrections-bad/missing.txt; test $$? -eq 1
	grep -F 'FAIL gate u_geometry.u_output_gate.u_cell is not in' build/balance-corrections-bad/missing.txt
	@echo "balance-corrections-bad: the unparsed survey line and the missing gate are reported"

# The corrections file against the clk tree of a flow run's layout
# (CORRECTIONS_DEF), checked as the tree step checks it before the balance:
# every entry a sink of the balance or the offset key of a port, and every
# gated branch named, unless the file says none.
CORRECTIONS_DEF ?= $(FLOW_RESULTS)/4_cts.def
CORRECTIONS_FILE ?= $(or $(MBE_CORRECTIONS),flow/balance_corrections.txt)
CORRECTIONS_BAD = build/corrections-check-bad
CORRECTIONS_BAD_SOURCE = flow/balance_corrections.txt

define corrections_session
	MBE_DEF=$(CORRECTIONS_DEF) MBE_LEFS="$(FLOW_LEFS)" MBE_FLOW=$(abspath flow) MBE_BALANCE_CORRECTIONS=$(1) \
	  openroad -exit -no_init -threads 1 scripts/corrections_check.tcl >$(2) 2>&1
endef

.PHONY: corrections-check corrections-check-bad
corrections-check:
	@test -f $(CORRECTIONS_DEF) || { echo "corrections-check: no layout $(CORRECTIONS_DEF)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(call corrections_session,$(CORRECTIONS_FILE),$(REPORT_DIR)/corrections_check.log); status=$$?; \
	grep -E '^\[(INFO|ERROR) FLW-|^ERROR|^CORRECTIONS' $(REPORT_DIR)/corrections_check.log; test $$status -eq 0

# On a layout of release 1.8, the check must pass its file and one that says
# none, and stop on copies of the file that name a gate the layout lacks or
# the offset key of a missing port, one without a gate line, one with
# comments alone, one with none among its entries, one with an unparsed line
# and on a missing file.
define corrections_fails
	$(call corrections_session,$(CORRECTIONS_BAD)/$(1).txt,$(CORRECTIONS_BAD)/$(1).log); test $$? -ne 0
	grep -F '$(2)' $(CORRECTIONS_BAD)/$(1).log
endef

corrections-check-bad:
	@test -f $(CORRECTIONS_DEF) || { echo "corrections-check-bad: no layout $(CORRECTIONS_DEF)"; exit 1; }
	rm -rf $(CORRECTIONS_BAD)
	mkdir -p $(CORRECTIONS_BAD)
	cp $(CORRECTIONS_BAD_SOURCE) $(CORRECTIONS_BAD)/good.txt
	$(call corrections_session,$(CORRECTIONS_BAD)/good.txt,$(CORRECTIONS_BAD)/good.log)
	grep -F '[INFO FLW-0956] clk: the corrections name every one' $(CORRECTIONS_BAD)/good.log
	printf '# no routed run behind this layout\nnone\n' >$(CORRECTIONS_BAD)/none.txt
	$(call corrections_session,$(CORRECTIONS_BAD)/none.txt,$(CORRECTIONS_BAD)/none.log)
	grep -F '[INFO FLW-0957] clk: no corrections to check' $(CORRECTIONS_BAD)/none.log
	{ cat $(CORRECTIONS_BAD_SOURCE); echo 'u_pass0.u_phantom_gate.u_cell +0.010'; } >$(CORRECTIONS_BAD)/phantom.txt
	$(call corrections_fails,phantom,[ERROR FLW-0954] $(CORRECTIONS_BAD)/phantom.txt: entries without a sink of clk or a port in the layout: u_pass0.u_phantom_gate.u_cell (1 in all))
	sed -e 's/^ctl_clk\.slow /ctl_clock.slow /' $(CORRECTIONS_BAD_SOURCE) >$(CORRECTIONS_BAD)/port.txt
	grep -q '^ctl_clock\.slow ' $(CORRECTIONS_BAD)/port.txt
	$(call corrections_fails,port,port.txt: entries without a sink of clk or a port in the layout: ctl_clock.slow (1 in all))
	grep -v '^u_stall_count\.u_snapshot_gate\.u_cell ' $(CORRECTIONS_BAD_SOURCE) >$(CORRECTIONS_BAD)/removed.txt
	! cmp -s $(CORRECTIONS_BAD_SOURCE) $(CORRECTIONS_BAD)/removed.txt
	$(call corrections_fails,removed,removed.txt: gated branches of clk without an entry: u_stall_count.u_snapshot_gate.u_cell (1 of 211))
	grep '^#' $(CORRECTIONS_BAD_SOURCE) >$(CORRECTIONS_BAD)/empty.txt
	$(call corrections_fails,empty,[ERROR FLW-0968] $(CORRECTIONS_BAD)/empty.txt has no corrections and no line none)
	$(call corrections_fails,missing,[ERROR FLW-0966] no corrections file $(CORRECTIONS_BAD)/missing.txt)
	{ cat $(CORRECTIONS_BAD_SOURCE); echo none; } >$(CORRECTIONS_BAD)/mixed.txt
	$(call corrections_fails,mixed,[ERROR FLW-0969] $(CORRECTIONS_BAD)/mixed.txt: none must be the only entry)
	{ cat $(CORRECTIONS_BAD_SOURCE); echo 'u_regs.u_active_gate.u_cell'; } >$(CORRECTIONS_BAD)/unparsed.txt
	$(call corrections_fails,unparsed,[ERROR FLW-0964] $(CORRECTIONS_BAD)/unparsed.txt: unparsed line: u_regs.u_active_gate.u_cell)
	@echo "corrections-check-bad: the file and none pass, and every bad file stops the check"

# corrections that built a layout (CORRECTIONS_BEFORE) against those that it
# yields (CORRECTIONS_AFTER, from make balance-corrections on its run), branch
# by branch, failing beyond CORRECTIONS_TOLERANCE ns
CORRECTIONS_BEFORE ?= flow/balance_corrections.txt
CORRECTIONS_AFTER ?= build/corrections_$(FLOW_RUN).txt
CORRECTIONS_TOLERANCE ?= 0.025
.PHONY: corrections-compare corrections-compare-bad
corrections-compare:
	$(PYTHON) scripts/corrections_compare.py $(CORRECTIONS_BEFORE) $(CORRECTIONS_AFTER) \
	  --tolerance $(CORRECTIONS_TOLERANCE)

# the compare must fail on one branch moved by 0.03 ns, an unparsed line, a
# name missing from one side and a missing file
corrections-compare-bad:
	mkdir -p build/corrections-compare-bad
	cd build/corrections-compare-bad && \
	awk '!/^#/ && !done {printf "%s %+.3f\n", $$1, $$2 + 0.03; done = 1; next} {print}' \
	  $(abspath $(CORRECTIONS_BEFORE)) >moved.txt && \
	{ cat $(abspath $(CORRECTIONS_BEFORE)); echo 'spare_gate_0 -0.003 ns'; } >unparsed.txt && \
	awk '!/^#/ && !done {done = 1; next} {print}' $(abspath $(CORRECTIONS_BEFORE)) >missing.txt
	for case in moved unparsed missing absent; do \
	  $(PYTHON) scripts/corrections_compare.py $(CORRECTIONS_BEFORE) build/corrections-compare-bad/$$case.txt \
	    >build/corrections-compare-bad/$$case.log; test $$? -eq 1 || exit 1; \
	done
	grep -E '^FAIL 1 branches beyond 0.025 ns, 0 in one file only$$' build/corrections-compare-bad/moved.log
	grep -F 'unparsed line: spare_gate_0 -0.003 ns' build/corrections-compare-bad/unparsed.log
	grep -E '^FAIL [^ ]+ is only in BEFORE$$' build/corrections-compare-bad/missing.log
	grep -F 'No such file' build/corrections-compare-bad/absent.log
	$(PYTHON) scripts/corrections_compare.py $(CORRECTIONS_BEFORE) $(CORRECTIONS_BEFORE) | tail -1
	@echo "corrections-compare-bad: the moved branch, the unparsed line, the missing name and the missing file are reported"

# minimum period of each clock pin of a Liberty view of the block
LIBERTY_VIEW ?= $(FLOW_WORK)/views/$(MBE_VIEW_NAME)_slow.lib
.PHONY: liberty-period liberty-period-bad
liberty-period:
	$(PYTHON) scripts/liberty_period.py $(LIBERTY_VIEW)

# the report must fail on a view whose first clock pin lost its minimum
# period, on an unparsed value and on a missing view
liberty-period-bad:
	@test -f $(LIBERTY_VIEW) || { echo "liberty-period-bad: no view $(LIBERTY_VIEW)"; exit 1; }
	mkdir -p build/liberty-period-bad
	sed '0,/timing_type : minimum_period;/s//timing_type : min_pulse_width;/' $(LIBERTY_VIEW) \
	  >build/liberty-period-bad/no_period.lib
	awk '/timing_type : minimum_period;/ {found = 1} found && !done && /values\("/ {sub(/values\("[^"]*"/, "values(\"7.5 ns\""); done = 1} {print}' \
	  $(LIBERTY_VIEW) >build/liberty-period-bad/unparsed.lib
	for case in no_period unparsed absent; do \
	  $(PYTHON) scripts/liberty_period.py build/liberty-period-bad/$$case.lib >build/liberty-period-bad/$$case.txt; \
	  test $$? -eq 1 || exit 1; \
	done
	grep -E '^FAIL .*: clock pin [^ ]+ of cell [^ ]+ has no minimum_period$$' build/liberty-period-bad/no_period.txt
	grep -F "unparsed minimum_period value '7.5 ns'" build/liberty-period-bad/unparsed.txt
	grep -F 'No such file' build/liberty-period-bad/absent.txt
	@echo "liberty-period-bad: the view without a minimum period, the unparsed value and the missing view are reported"

# the worst hold path from an input port into each input port endpoint of the
# hold list, with the port's reference arrival, the capture clock and the
# hold cells on it, at one corner (PORT_TRACE_CORNER) with the SDC's own
# reference pins and the latencies of those that the flow wrote; a report
# without a bar
PORT_TRACE_CORNER ?= fast_1p32V_m40C
PORT_TRACE_SDC ?= constraints/mbe_func.sdc
PORT_TRACE_HOLD_LIST ?= $(REPORT_DIR)/hold_list.txt
PORT_TRACE_PATHS ?= max s_axil_araddr[7] -
PORT_TRACE_LOG = $(REPORT_DIR)/port_trace_$(PORT_TRACE_CORNER).log
.PHONY: port-trace port-trace-bad
port-trace:
	@test -n "$(REPORT_DEF)" || { echo "port-trace: no layout in $(FLOW_RESULTS)"; exit 1; }
	@test -f $(PORT_TRACE_HOLD_LIST) || { echo "port-trace: no hold list $(PORT_TRACE_HOLD_LIST)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	ends=$$(awk '/^input ports:/ {inside = 1; next} /^[a-z]/ {inside = 0} inside && NF >= 3 {print $$3}' $(PORT_TRACE_HOLD_LIST)); \
	test -n "$$ends" || { echo "port-trace: no input port endpoint in $(PORT_TRACE_HOLD_LIST)"; exit 1; }; \
	references=$$(grep -o 'reference_pin \[get_pins {[^}]*}' $(FLOW_RESULTS)/6_final.sdc | sed -e 's/.*{//' -e 's/}$$//' | sort -u); \
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,$(PORT_TRACE_CORNER))" MBE_SPEF="$(call report_spef,$(PORT_TRACE_CORNER))" \
	  MBE_SDC=$(PORT_TRACE_SDC) MBE_ENDPOINTS="$$ends" MBE_REFERENCES="$$references" MBE_REPORTS='$(PORT_TRACE_PATHS)' \
	  openroad -exit -no_init -threads 1 scripts/port_trace.tcl >$(PORT_TRACE_LOG) 2>&1 \
	  || echo "ERROR the session stopped with status $$?" >>$(PORT_TRACE_LOG)
	$(PYTHON) scripts/port_trace.py $(PORT_TRACE_LOG) >$(REPORT_DIR)/port_trace_$(PORT_TRACE_CORNER).txt; \
	status=$$?; cat $(REPORT_DIR)/port_trace_$(PORT_TRACE_CORNER).txt; exit $$status

# the table must fail on a log cut off before its clocks, on a path cut off
# before its slack and on a missing log
port-trace-bad:
	@test -f $(PORT_TRACE_LOG) || { echo "port-trace-bad: run make port-trace first"; exit 1; }
	mkdir -p build/port-trace-bad
	grep -v '^CLOCK ' $(PORT_TRACE_LOG) >build/port-trace-bad/cut.log
	awk '/slack \((MET|VIOLATED)\)/ && !done {done = 1; next} {print}' $(PORT_TRACE_LOG) >build/port-trace-bad/no_slack.log
	for case in cut no_slack absent; do \
	  $(PYTHON) scripts/port_trace.py build/port-trace-bad/$$case.log >build/port-trace-bad/$$case.txt; \
	  test $$? -eq 1 || exit 1; \
	done
	grep -F 'no CLOCK line: the session stopped early' build/port-trace-bad/cut.txt
	grep -F 'FAIL unparsed path: Startpoint:' build/port-trace-bad/no_slack.txt
	grep -F 'No such file' build/port-trace-bad/absent.txt
	@echo "port-trace-bad: the cut-off log, the path without a slack and the missing log are reported"

# setup endpoints within PATH_SLACK_MAX ns of failing at the slow corner in
# func, at the clk period MBE_CLK_PERIOD (the SDC's default when unset),
# sorted into the plan's path classes with count, worst slack, start and end
PATH_SLACK_MAX ?= 2.6
PATH_LOG ?= $(REPORT_DIR)/path_list.log
.PHONY: path-classes path-classes-bad
path-classes:
	@test -n "$(REPORT_DEF)" || { echo "path-classes: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SPEF="$(call report_spef,slow_1p08V_125C)" \
	  MBE_SDC=constraints/mbe_func.sdc MBE_SLACK_MAX=$(PATH_SLACK_MAX) \
	  openroad -exit -no_init -threads 1 scripts/path_list.tcl >$(PATH_LOG) 2>&1
	$(PYTHON) scripts/path_classes.py $(PATH_LOG) --label "$(notdir $(REPORT_DEF)) at $${MBE_CLK_PERIOD:-8} ns" \
	  >$(REPORT_DIR)/path_classes.txt; status=$$?; cat $(REPORT_DIR)/path_classes.txt; test $$status -eq 0

# the classes must fail on a list with an unparsed line and on one cut off
# before its count
path-classes-bad:
	@test -f $(PATH_LOG) || { echo "path-classes-bad: run make path-classes first"; exit 1; }
	mkdir -p build/path-classes-bad
	{ cat $(PATH_LOG); echo 'PATH slack clk'; } >build/path-classes-bad/unparsed.log
	$(PYTHON) scripts/path_classes.py build/path-classes-bad/unparsed.log >build/path-classes-bad/unparsed.txt; test $$? -eq 1
	grep -F 'FAIL unparsed line: PATH slack clk' build/path-classes-bad/unparsed.txt
	grep -v '^PATHS ' $(PATH_LOG) >build/path-classes-bad/cut.log
	$(PYTHON) scripts/path_classes.py build/path-classes-bad/cut.log >build/path-classes-bad/cut.txt; test $$? -eq 1
	grep -F 'FAIL no PATHS line: the list is cut off' build/path-classes-bad/cut.txt
	@echo "path-classes-bad: the unparsed line and the cut-off list are reported"

# per-macro SRAM clock lead in func at the slow and fast corners: A_CLK
# against the macro's own capture and input registers, with the read slack
# and the hold slack at its inputs
SRAM_MACROS ?= 8
.PHONY: sram-leads sram-leads-bad
sram-leads:
	@test -n "$(REPORT_DEF)" || { echo "sram-leads: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	pids=""; for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(call report_libs,slow_1p08V_125C)"; spef="$(call report_spef,slow_1p08V_125C)";; \
	    fast) libs="$(call report_libs,fast_1p32V_m40C)"; spef="$(call report_spef,fast_1p32V_m40C)";; \
	  esac; \
	  { $(REPORT_SESSION) MBE_LIBS="$$libs" MBE_SPEF="$$spef" MBE_SDC=constraints/mbe_func.sdc \
	    openroad -exit -no_init -threads 1 scripts/sram_leads.tcl >$(REPORT_DIR)/sram_leads_$$corner.log 2>&1 \
	    || echo "ERROR the session stopped with status $$?" >>$(REPORT_DIR)/sram_leads_$$corner.log; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	$(PYTHON) scripts/sram_leads.py $(REPORT_DIR)/sram_leads_slow.log $(REPORT_DIR)/sram_leads_fast.log \
	  --expect $(SRAM_MACROS) --label "$(FLOW_RUN), $(notdir $(REPORT_DEF)) at $${MBE_CLK_PERIOD:-8} ns" \
	  >$(REPORT_DIR)/sram_leads.txt; \
	status=$$?; cat $(REPORT_DIR)/sram_leads.txt; exit $$status

# the lead table must fail on a layout in which one macro's read data reaches
# no register, on a log cut off before its count, and on a missing log
sram-leads-bad:
	@test -f $(REPORT_DIR)/sram_leads_fast.log || { echo "sram-leads-bad: run make sram-leads first"; exit 1; }
	mkdir -p build/sram-leads-bad
	sed -e 's/ ( u_pass1\.u_sumstore\.g_macro\\\[1\\\]\.u_sram\.u_macro A_DOUT\[[0-9]*\] )//' $(REPORT_DEF) \
	  >build/sram-leads-bad/mbe.def
	$(MAKE) --no-print-directory sram-leads REPORT_DEF=build/sram-leads-bad/mbe.def REPORT_DIR=build/sram-leads-bad \
	  >build/sram-leads-bad/sram-leads.log 2>&1; test $$? -ne 0
	grep -F 'FAIL u_pass1.u_sumstore.g_macro[1]: no capture register at the slow corner' build/sram-leads-bad/sram_leads.txt
	grep -F 'FAIL u_pass1.u_sumstore.g_macro[1]: no capture register at the fast corner' build/sram-leads-bad/sram_leads.txt
	grep -v '^MACROS ' $(REPORT_DIR)/sram_leads_slow.log >build/sram-leads-bad/cut.log
	$(PYTHON) scripts/sram_leads.py build/sram-leads-bad/cut.log $(REPORT_DIR)/sram_leads_fast.log \
	  >build/sram-leads-bad/cut.txt; test $$? -eq 1
	grep -F 'FAIL build/sram-leads-bad/cut.log: no MACROS line: the log is cut off' build/sram-leads-bad/cut.txt
	$(PYTHON) scripts/sram_leads.py build/sram-leads-bad/none.log $(REPORT_DIR)/sram_leads_fast.log \
	  >build/sram-leads-bad/none.txt; test $$? -eq 1
	grep -F 'FAIL cannot read build/sram-leads-bad/none.log' build/sram-leads-bad/none.txt
	@echo "sram-leads-bad: the macro without capture registers, the cut-off log and the missing log are reported"

# SRAM clock lead floors of a product from one of its routed runs: the hold
# at each macro's signal inputs at the fast corner with the hold cells' delay
# taken out, against the repair margin, and the leads of the lead table of
# the same layout (make sram-leads first, with the same REPORT_DIR). The
# floors are written for the product's settings (SRAM_FLOORS_OUT).
SRAM_FLOORS_OUT ?= flow/settings/$(MBE_PRODUCT)_leads.mk
SRAM_NEED_LOG ?= $(REPORT_DIR)/sram_hold_need.log
# the flow's hold repair margin
SRAM_HOLD_MARGIN ?= 0.1
.PHONY: sram-lead-floors sram-lead-floors-bad
sram-lead-floors:
	@test -n "$(REPORT_DEF)" || { echo "sram-lead-floors: no layout in $(FLOW_RESULTS)"; exit 1; }
	@test -f $(REPORT_DIR)/sram_leads_fast.log || { echo "sram-lead-floors: run make sram-leads first"; exit 1; }
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,fast_1p32V_m40C)" MBE_SPEF="$(call report_spef,fast_1p32V_m40C)" \
	  MBE_SDC=constraints/mbe_func.sdc openroad -exit -no_init -threads 1 scripts/sram_hold_need.tcl \
	  >$(SRAM_NEED_LOG) 2>&1 || echo "ERROR the session stopped with status $$?" >>$(SRAM_NEED_LOG)
	$(PYTHON) scripts/sram_lead_floors.py --slow $(REPORT_DIR)/sram_leads_slow.log --fast $(REPORT_DIR)/sram_leads_fast.log \
	  --need $(SRAM_NEED_LOG) --margin $(SRAM_HOLD_MARGIN) --run $(FLOW_RUN) >build/sram_lead_floors.mk
	mv build/sram_lead_floors.mk $(SRAM_FLOORS_OUT)
	cat $(SRAM_FLOORS_OUT)

# the floors must fail on a need log with an unparsed line and on one cut
# off before its count
sram-lead-floors-bad:
	@test -f $(SRAM_NEED_LOG) || { echo "sram-lead-floors-bad: run make sram-lead-floors first"; exit 1; }
	mkdir -p build/sram-lead-floors-bad
	{ cat $(SRAM_NEED_LOG); echo 'NEED macro A_DIN[0] slack'; } >build/sram-lead-floors-bad/unparsed.log
	$(PYTHON) scripts/sram_lead_floors.py --slow $(REPORT_DIR)/sram_leads_slow.log --fast $(REPORT_DIR)/sram_leads_fast.log \
	  --need build/sram-lead-floors-bad/unparsed.log --run bad >/dev/null 2>build/sram-lead-floors-bad/unparsed.txt; test $$? -eq 1
	grep -F 'unparsed line: NEED macro A_DIN[0] slack' build/sram-lead-floors-bad/unparsed.txt
	grep -v '^MACROS ' $(SRAM_NEED_LOG) >build/sram-lead-floors-bad/cut.log
	$(PYTHON) scripts/sram_lead_floors.py --slow $(REPORT_DIR)/sram_leads_slow.log --fast $(REPORT_DIR)/sram_leads_fast.log \
	  --need build/sram-lead-floors-bad/cut.log --run bad >/dev/null 2>build/sram-lead-floors-bad/cut.txt; test $$? -eq 1
	grep -F 'no MACROS line: the log is cut off' build/sram-lead-floors-bad/cut.txt
	@echo "sram-lead-floors-bad: the unparsed line and the cut-off log are reported"

# func setup paths at the slow corner within SETUP_LIST_WINDOW ns of the
# worst, each endpoint's worst and those from its other startpoints, with the
# launch and capture branch and clock arrival
SETUP_LIST_WINDOW ?= 0.24
SETUP_LIST ?= $(REPORT_DIR)/setup_list.log
SETUP_LIST_AFTER ?= $(SETUP_LIST)
.PHONY: setup-list setup-list-compare setup-list-bad
setup-list:
	@test -n "$(REPORT_DEF)" || { echo "setup-list: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SPEF="$(call report_spef,slow_1p08V_125C)" \
	  MBE_SDC=constraints/mbe_func.sdc MBE_WINDOW=$(SETUP_LIST_WINDOW) \
	  openroad -exit -no_init -threads 1 scripts/setup_list.tcl >$(SETUP_LIST) 2>&1 \
	  || echo "ERROR the session stopped with status $$?" >>$(SETUP_LIST); \
	$(PYTHON) scripts/setup_list.py $(SETUP_LIST) --label "$(FLOW_RUN), $(notdir $(REPORT_DEF)) at $${MBE_CLK_PERIOD:-8} ns" \
	  >$(SETUP_LIST:.log=.txt); \
	status=$$?; cat $(SETUP_LIST:.log=.txt); exit $$status

# a list taken before a change (SETUP_LIST_BEFORE) against one taken after
# on the layout of the flow run; a path that the list after lacks is searched
# afresh on that layout
setup-list-compare:
	@test -n "$(SETUP_LIST_BEFORE)" || { echo "setup-list-compare: name the list taken before as SETUP_LIST_BEFORE"; exit 1; }
	@test -n "$(REPORT_DEF)" || { echo "setup-list-compare: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/setup_compare.py $(SETUP_LIST_BEFORE) $(SETUP_LIST_AFTER) --missing $(REPORT_DIR)/setup_pairs.txt
	if test -s $(REPORT_DIR)/setup_pairs.txt; then \
	  $(REPORT_SESSION) MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SPEF="$(call report_spef,slow_1p08V_125C)" \
	    MBE_SDC=constraints/mbe_func.sdc MBE_PAIRS=$(REPORT_DIR)/setup_pairs.txt \
	    openroad -exit -no_init -threads 1 scripts/setup_list.tcl >$(REPORT_DIR)/setup_pairs.log 2>&1 \
	    || echo "ERROR the session stopped with status $$?" >>$(REPORT_DIR)/setup_pairs.log; \
	else \
	  echo "PAIRS 0" >$(REPORT_DIR)/setup_pairs.log; \
	fi
	$(PYTHON) scripts/setup_compare.py $(SETUP_LIST_BEFORE) $(SETUP_LIST_AFTER) --fresh $(REPORT_DIR)/setup_pairs.log \
	  >$(REPORT_DIR)/setup_compare.txt; \
	status=$$?; cat $(REPORT_DIR)/setup_compare.txt; exit $$status

# the compare must fail on a list with an unparsed line, on one cut off
# before its count, and on a missing list
setup-list-bad:
	@test -f $(SETUP_LIST) || { echo "setup-list-bad: run make setup-list first"; exit 1; }
	mkdir -p build/setup-list-bad
	{ cat $(SETUP_LIST); echo 'PATH 0.5 clk clk'; } >build/setup-list-bad/unparsed.log
	$(MAKE) --no-print-directory setup-list-compare SETUP_LIST_BEFORE=$(SETUP_LIST) \
	  SETUP_LIST_AFTER=build/setup-list-bad/unparsed.log REPORT_DIR=build/setup-list-bad \
	  >build/setup-list-bad/unparsed.txt 2>&1; test $$? -ne 0
	grep -F 'FAIL build/setup-list-bad/unparsed.log: unparsed line: PATH 0.5 clk clk' build/setup-list-bad/unparsed.txt
	grep -v '^PATHS ' $(SETUP_LIST) >build/setup-list-bad/cut.log
	$(MAKE) --no-print-directory setup-list-compare SETUP_LIST_BEFORE=build/setup-list-bad/cut.log \
	  SETUP_LIST_AFTER=$(SETUP_LIST) REPORT_DIR=build/setup-list-bad >build/setup-list-bad/cut.txt 2>&1; test $$? -ne 0
	grep -F 'FAIL build/setup-list-bad/cut.log: no PATHS line: the list is cut off' build/setup-list-bad/cut.txt
	$(MAKE) --no-print-directory setup-list-compare SETUP_LIST_BEFORE=build/setup-list-bad/none.log \
	  SETUP_LIST_AFTER=$(SETUP_LIST) REPORT_DIR=build/setup-list-bad >build/setup-list-bad/none.txt 2>&1; test $$? -ne 0
	grep -F 'FAIL cannot read build/setup-list-bad/none.log' build/setup-list-bad/none.txt
	@echo "setup-list-bad: the unparsed line, the cut-off list and the missing list are reported"

# func hold endpoints at the fast corner that a hold cell reaches, by cause
# with their cells, and every hold cell of the layout split by cause
.PHONY: hold-list hold-list-bad
hold-list:
	@test -n "$(REPORT_DEF)" || { echo "hold-list: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,fast_1p32V_m40C)" MBE_SPEF="$(call report_spef,fast_1p32V_m40C)" \
	  MBE_SDC=constraints/mbe_func.sdc openroad -exit -no_init -threads 1 scripts/hold_list.tcl \
	  >$(REPORT_DIR)/hold_list.log 2>&1 || echo "ERROR the session stopped with status $$?" >>$(REPORT_DIR)/hold_list.log; \
	$(PYTHON) scripts/hold_list.py $(REPORT_DIR)/hold_list.log --def $(REPORT_DEF) \
	  --label "$(FLOW_RUN), $(notdir $(REPORT_DEF)) at $${MBE_CLK_PERIOD:-8} ns" >$(REPORT_DIR)/hold_list.txt; \
	status=$$?; grep -v '^  ' $(REPORT_DIR)/hold_list.txt; exit $$status

# the split must fail against a DEF with one hold cell renamed, and on a log
# with an unparsed line, one cut off before its count, and a missing log
hold-list-bad:
	@test -f $(REPORT_DIR)/hold_list.log || { echo "hold-list-bad: run make hold-list first"; exit 1; }
	mkdir -p build/hold-list-bad
	awk '/^COMPONENTS/ {inside = 1} inside && !done && /^ *- hold/ {sub("- hold", "- moved_hold"); done = 1} {print}' \
	  $(REPORT_DEF) >build/hold-list-bad/mbe.def
	$(PYTHON) scripts/hold_list.py $(REPORT_DIR)/hold_list.log --def build/hold-list-bad/mbe.def \
	  >build/hold-list-bad/renamed.txt; test $$? -eq 1
	grep -E '^FAIL the split holds [0-9]+ cells, the DEF [0-9]+ hold\* instances$$' build/hold-list-bad/renamed.txt
	{ cat $(REPORT_DIR)/hold_list.log; echo 'CELL hold0 sg13g2_buf_1'; } >build/hold-list-bad/unparsed.log
	$(PYTHON) scripts/hold_list.py build/hold-list-bad/unparsed.log --def $(REPORT_DEF) \
	  >build/hold-list-bad/unparsed.txt; test $$? -eq 1
	grep -F 'FAIL unparsed line: CELL hold0 sg13g2_buf_1' build/hold-list-bad/unparsed.txt
	grep -v '^ENDPOINTS ' $(REPORT_DIR)/hold_list.log >build/hold-list-bad/cut.log
	$(PYTHON) scripts/hold_list.py build/hold-list-bad/cut.log --def $(REPORT_DEF) >build/hold-list-bad/cut.txt; test $$? -eq 1
	grep -F 'FAIL no ENDPOINTS line: the log is cut off' build/hold-list-bad/cut.txt
	$(PYTHON) scripts/hold_list.py build/hold-list-bad/none.log --def $(REPORT_DEF) >build/hold-list-bad/none.txt; test $$? -eq 1
	grep -F 'FAIL cannot read build/hold-list-bad/none.log' build/hold-list-bad/none.txt
	@echo "hold-list-bad: the renamed hold cell, the unparsed line, the cut-off log and the missing log are reported"

# power of a layout at the typical corner with the workload activity of a
# sign-off run (POWER_ACTIVITY), to judge a tree or register change before
# routing; an estimate, since sign-off's power check decides
POWER_ACTIVITY ?= build/signoff/$(FLOW_RUN)/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	@test -n "$(REPORT_DEF)" || { echo "power-estimate: no layout in $(FLOW_RESULTS)"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "power-estimate: no activity $(POWER_ACTIVITY)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(REPORT_SESSION) MBE_LIBS="$(call report_libs,typ_1p20V_25C)" MBE_SPEF="$(call report_spef,typ_1p20V_25C)" \
	  MBE_SDC=constraints/mbe_func.sdc MBE_ACTIVITY=$(POWER_ACTIVITY) \
	  openroad -exit -no_init -threads 1 scripts/power_estimate.tcl >$(REPORT_DIR)/power_estimate.log 2>&1
	grep -E '^(ESTIMATE|Total|Clock|Sequential|Combinational|Macro) ' $(REPORT_DIR)/power_estimate.log

# the hand-off report must fail on a layout in which the hold enable's
# output-full register and the length registers are missing, the tree report
# on one whose control reset synchronizer is renamed, and the cell classes on
# one with a cell of no class
.PHONY: reports-bad
reports-bad:
	@test -n "$(REPORT_DEF)" || { echo "reports-bad: no layout in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p build/reports/bad
	sed -e 's/u_stall\.output_full/u_stall.output_spare/g; s/length_register/length_stage/g' $(REPORT_DEF) \
	  >build/reports/bad/mbe.def
	$(MAKE) --no-print-directory reports REPORT_DEF=build/reports/bad/mbe.def REPORT_DIR=build/reports/bad \
	  >build/reports/bad/reports.log 2>&1; test $$? -ne 0
	grep -F 'MISSING pipe_hold: no register matches *u_stall.output_full$$*' build/reports/bad/handoff.txt
	grep -F 'MISSING length: no driven net matches *length_register*' build/reports/bad/handoff.txt
	grep -Fx 'HANDOFF FAIL' build/reports/bad/handoff.txt
	sed -e 's/u_control_reset/u_control_sync/g' $(REPORT_DEF) >build/reports/bad/reset.def
	MBE_DEF=build/reports/bad/reset.def MBE_LEFS="$(REPORT_LEFS)" MBE_WORK=build/reports/bad \
	  MBE_RCX_RULES=$(REPORT_PLATFORM)/rcx_patterns.rules MBE_RC_TCL=$(REPORT_PLATFORM)/setRC.tcl \
	  MBE_LIBS="$(call report_libs,slow_1p08V_125C)" MBE_SDC=constraints/mbe_func.sdc \
	  openroad -exit -no_init -threads 1 scripts/tree_report.tcl >build/reports/bad/tree_slow_func.log 2>&1
	$(PYTHON) scripts/tree_table.py build/reports/bad/tree_slow_func.log >build/reports/bad/trees.txt; test $$? -eq 1
	grep -F 'FAIL slow_func: MISSING reset control: no reset tree is driven from *u_control_reset*' build/reports/bad/trees.txt
	grep -Fx 'TREES FAIL' build/reports/bad/trees.txt
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / sg13g2_nand2_1 / {sub(" sg13g2_nand2_1 ", " other_nand2_1 "); done = 1} {print}' \
	  $(REPORT_DEF) >build/reports/bad/cells.def
	$(PYTHON) scripts/cell_classes.py --def build/reports/bad/cells.def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  >build/reports/bad/cells.txt; test $$? -eq 1
	grep -F 'CELLS FAIL: 1 cells without a class' build/reports/bad/cells.txt
	@echo "reports-bad: the missing register group, nets, reset and unknown cell are reported"

# layer densities of the routed block against the kit's density rules, for
# the chip's metal fill; the block has no fill of its own, and TopMetal2 is
# left to the chip
PYTHON_EXE ?= python3
DENSITY_GDS ?= $(FLOW_RESULTS)/6_final.gds
DENSITY_THREADS ?= 4

.PHONY: density density-bad
density:
	$(PYTHON_EXE) scripts/layer_density.py --gds $(DENSITY_GDS) --absent TopMetal2 \
	  --threads $(DENSITY_THREADS) --out $(FLOW_WORK)/density.txt

# the density report must fail on a GDS without Metal3 and on a cut-off GDS
DENSITY_BAD = $(FLOW_WORK)/density-bad
density-bad:
	@test -f $(DENSITY_GDS) || { echo "density-bad: no GDS $(DENSITY_GDS)"; exit 1; }
	mkdir -p $(DENSITY_BAD)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_layer(layout.find_layer(30, 0)); layout.write(sys.argv[2])' \
	  $(DENSITY_GDS) $(DENSITY_BAD)/no_metal3.gds
	head -c 1000000 $(DENSITY_GDS) >$(DENSITY_BAD)/cut.gds
	$(MAKE) --no-print-directory density DENSITY_GDS=$(DENSITY_BAD)/no_metal3.gds FLOW_WORK=$(DENSITY_BAD)/no_metal3 \
	  >$(DENSITY_BAD)/no_metal3.log 2>&1; test $$? -ne 0
	grep -F 'density: Metal3 has no shapes' $(DENSITY_BAD)/no_metal3.log
	$(MAKE) --no-print-directory density DENSITY_GDS=$(DENSITY_BAD)/cut.gds FLOW_WORK=$(DENSITY_BAD)/cut \
	  >$(DENSITY_BAD)/cut.log 2>&1; test $$? -ne 0
	grep -F 'density: FAIL, cannot read' $(DENSITY_BAD)/cut.log
	@echo "density-bad: the missing layer and the unreadable GDS are reported"

# power of a sign-off run by class over the workload window, the spare line
# and the spare cells' share of shared clock buffers included, with SRAM
# accesses and gate enables from its activity; a report, as sign-off alone
# judges the energy, but it fails when the classes miss power_mw by over 0.1%
# or the spare line in operation draws more than POWER_SPARE_MAX_MW
POWER_RUN ?= build/signoff/$(SIGNOFF_RUN)
POWER_RESULTS ?=
POWER_OUT ?= $(POWER_RUN)-power.txt
POWER_GATES ?= $(POWER_OUT:.txt=-gates.tsv)
POWER_NETLIST = $(if $(POWER_RESULTS),--netlist $(POWER_RESULTS)/6_final.v)
POWER_SPARE_MAX_MW ?= 0.15
POWER_CLASSES = $(PYTHON) scripts/power_classes.py --run $(POWER_RUN) $(POWER_NETLIST) \
	--spare-max-mw $(POWER_SPARE_MAX_MW)

.PHONY: power-report power-report-bad
power-report:
	$(POWER_CLASSES) --out $(POWER_OUT) --gates $(POWER_GATES)

# the report must fail on the run's power table with one SRAM row taken out,
# and on a copy in which every spare flop draws what one drew alone when it
# was clocked on every edge (release 1.5, 4.39 uW without its leaves)
POWER_BAD = build/power-bad
POWER_BAD_SPARE_W = 4.39e-6
power-report-bad:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "power-report-bad: no $(POWER_RUN)/power/instances.tsv"; exit 1; }
	mkdir -p $(POWER_BAD)
	awk -F'\t' '$$2 ~ /^RM_IHPSG13_/ && !done {done = 1; next} {print}' $(POWER_RUN)/power/instances.tsv \
	  >$(POWER_BAD)/instances.tsv
	$(POWER_CLASSES) --instances $(POWER_BAD)/instances.tsv >$(POWER_BAD)/power.txt; test $$? -eq 1
	grep -E "^FAIL classes add up to [0-9.]+ mW, sign-off's power_mw is [0-9.]+ mW" $(POWER_BAD)/power.txt
	grep -Fx 'POWER CLASSES FAIL' $(POWER_BAD)/power.txt
	awk -F'\t' -v OFS='\t' -v watts=$(POWER_BAD_SPARE_W) \
	  '$$1 ~ /^spare_[0-9]+_flop$$/ {$$3 = sprintf("%.6e", watts - $$4 - $$5); $$6 = watts; changed++} {print} \
	  END {if (!changed) exit 1}' $(POWER_RUN)/power/instances.tsv >$(POWER_BAD)/spare_instances.tsv
	$(POWER_CLASSES) --instances $(POWER_BAD)/spare_instances.tsv >$(POWER_BAD)/spare_power.txt; test $$? -eq 1
	grep -E "^FAIL spare line [0-9.]+ mW is above its bar of $(POWER_SPARE_MAX_MW) mW$$" $(POWER_BAD)/spare_power.txt
	grep -Fx 'POWER CLASSES FAIL' $(POWER_BAD)/spare_power.txt
	@echo "power-report-bad: the missing SRAM row and the spare flops clocked on every edge are reported"

# Own unit test of the stall counter at a width of 4. It runs outside
# sign-off, because no bench run reaches the saturation of the 24-bit count.
STALL_COUNT_DIR ?= build/stall_count
STALL_COUNT_MODULE = rtl/mbe_stall_count.sv

.PHONY: stall-count-test stall-count-test-bad
stall-count-test:
	@test -f $(STALL_COUNT_MODULE) || { echo "stall-count-test: no $(STALL_COUNT_MODULE)"; exit 1; }
	$(MAKE) --no-print-directory stall-count-sim STALL_COUNT_RTL=rtl \
	  STALL_COUNT_LOG=$(STALL_COUNT_DIR)/unit.log; status=$$?; tail -2 $(STALL_COUNT_DIR)/unit.log; test $$status -eq 0
	grep -Fxq 'STALL COUNT PASS' $(STALL_COUNT_DIR)/unit.log

# the same bench must fail at the limit on a copy of the counter whose
# saturation is taken out
stall-count-test-bad:
	@test -f $(STALL_COUNT_MODULE) || { echo "stall-count-test-bad: no $(STALL_COUNT_MODULE)"; exit 1; }
	rm -rf $(STALL_COUNT_DIR)/bad
	mkdir -p $(STALL_COUNT_DIR)/bad
	cp $(STALL_COUNT_MODULE) rtl/mbe_clock_gate.sv $(STALL_COUNT_DIR)/bad/
	patch -s $(STALL_COUNT_DIR)/bad/mbe_stall_count.sv <tests/stall_count/no_saturation.patch
	$(MAKE) --no-print-directory stall-count-sim STALL_COUNT_RTL=$(STALL_COUNT_DIR)/bad \
	  STALL_COUNT_LOG=$(STALL_COUNT_DIR)/bad/unit.log; test $$? -ne 0
	grep -F 'one beyond the limit: stalls 0 fields 4, expected stalls 15 fields 4' $(STALL_COUNT_DIR)/bad/unit.log
	grep -F 'STALL COUNT FAIL' $(STALL_COUNT_DIR)/bad/unit.log
	@echo "stall-count-test-bad: the counter without saturation fails at the limit"

# per-macro reads, writes and repeated reads of the workload window, with the
# energy per access from the macros' typical Liberty; a bank that reads its
# last word again is invisible at the ports, so the repeated reads have a bar.
# SRAM_COUNTS_PERIOD=8 runs the workload at grade 125's period, whose window
# in ns is the one that the grade's sign-off power takes.
SRAM_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_COUNTS_DIR ?= build/sram_counts
SRAM_REPEATED_MW = 0.1
SRAM_COUNT = $(PYTHON) scripts/sram_access_count.py \
	--liberty 1024x64=$(SRAM_LIBERTY)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	--liberty 512x64=$(SRAM_LIBERTY)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	--max-repeated-mw $(SRAM_REPEATED_MW)

.PHONY: sram-counts sram-counts-bad
sram-counts:
	$(MAKE) --no-print-directory sram-counts-sim SRAM_COUNTS_DIR=$(SRAM_COUNTS_DIR)
	$(SRAM_COUNT) --log $(SRAM_COUNTS_DIR)/workload.log --json $(SRAM_COUNTS_DIR)/counts.json \
	  >$(SRAM_COUNTS_DIR)/counts.txt; status=$$?; cat $(SRAM_COUNTS_DIR)/counts.txt; test $$status -eq 0

# the counter must fail on a log that lacks one macro's accesses, and on a
# copy of the RTL whose bank schedulers make every repeated read
sram-counts-bad:
	@test -f $(SRAM_COUNTS_DIR)/workload.log || { echo "sram-counts-bad: run make sram-counts first"; exit 1; }
	grep -v 'u_pass1.u_sumstore.g_macro.1.' $(SRAM_COUNTS_DIR)/workload.log >$(SRAM_COUNTS_DIR)/missing_macro.log
	$(SRAM_COUNT) --log $(SRAM_COUNTS_DIR)/missing_macro.log >$(SRAM_COUNTS_DIR)/missing_macro.txt 2>&1; test $$? -eq 1
	grep -F 'no access of u_pass1.u_sumstore.g_macro[1].u_sram in the log' $(SRAM_COUNTS_DIR)/missing_macro.txt
	rm -rf $(SRAM_COUNTS_DIR)/bad
	mkdir -p $(SRAM_COUNTS_DIR)/bad/rtl
	cp rtl/*.sv $(SRAM_COUNTS_DIR)/bad/rtl/
	patch -s $(SRAM_COUNTS_DIR)/bad/rtl/mbe_bank_scheduler.sv <tests/sram_counts/no_repeat_skip.patch
	sed -e 's,^rtl/,$(SRAM_COUNTS_DIR)/bad/rtl/,' rtl/files.f >$(SRAM_COUNTS_DIR)/bad/files.f
	$(MAKE) --no-print-directory sram-counts-sim SRAM_COUNTS_DIR=$(SRAM_COUNTS_DIR)/bad SRAM_COUNTS_RTL=$(SRAM_COUNTS_DIR)/bad/files.f
	$(SRAM_COUNT) --log $(SRAM_COUNTS_DIR)/bad/workload.log >$(SRAM_COUNTS_DIR)/bad/counts.txt 2>&1; test $$? -eq 1
	grep -E 'FAIL, repeated reads cost [0-9.]+ mW, more than' $(SRAM_COUNTS_DIR)/bad/counts.txt
	@echo "sram-counts-bad: the log without one macro and the schedulers without the repeat test both fail"

# workload energy of a sign-off run with the SRAM energy from the access
# counts of make sram-counts in place of sign-off's own SRAM power; it fails
# above ENERGY_COUNTS_MAX_NJ
ENERGY_RUN ?= build/signoff/$(SIGNOFF_RUN)
ENERGY_COUNTS_JSON ?= $(SRAM_COUNTS_DIR)/counts.json
ENERGY_COUNTS_MAX_NJ ?= 41200
ENERGY_COUNTS_OUT ?= $(ENERGY_RUN)-energy-counts.txt
ENERGY_COUNTS = $(PYTHON) scripts/energy_counts.py --run $(ENERGY_RUN) --max-nj $(ENERGY_COUNTS_MAX_NJ)

.PHONY: energy-counts energy-counts-bad
energy-counts:
	$(ENERGY_COUNTS) --counts $(ENERGY_COUNTS_JSON) --out $(ENERGY_COUNTS_OUT)

# the report must fail on a copy of the counts without pass 1's running-sum
# macro 1, and on one whose reads and writes of every macro are 5% higher
# (about 1,150 nJ more on the release 1.5 counts)
ENERGY_BAD = build/energy-bad
energy-counts-bad:
	@test -f $(ENERGY_COUNTS_JSON) || { echo "energy-counts-bad: no $(ENERGY_COUNTS_JSON), run make sram-counts first"; exit 1; }
	mkdir -p $(ENERGY_BAD)
	$(PYTHON) -c 'import json, sys; counts = json.load(open(sys.argv[1])); \
	  counts["macros"] = [row for row in counts["macros"] if row["macro"] != sys.argv[2]]; \
	  json.dump(counts, open(sys.argv[3], "w"), indent=1)' \
	  $(ENERGY_COUNTS_JSON) 'u_pass1.u_sumstore.g_macro[1].u_sram' $(ENERGY_BAD)/missing_macro.json
	$(ENERGY_COUNTS) --counts $(ENERGY_BAD)/missing_macro.json >$(ENERGY_BAD)/missing_macro.txt; test $$? -eq 1
	grep -Fx 'FAIL no counts of u_pass1.u_sumstore.g_macro[1].u_sram in $(ENERGY_BAD)/missing_macro.json' \
	  $(ENERGY_BAD)/missing_macro.txt
	$(PYTHON) -c 'import json, math, sys; counts = json.load(open(sys.argv[1])); \
	  [row.update(reads=math.ceil(row["reads"] * 1.05), writes=math.ceil(row["writes"] * 1.05)) for row in counts["macros"]]; \
	  json.dump(counts, open(sys.argv[2], "w"), indent=1)' \
	  $(ENERGY_COUNTS_JSON) $(ENERGY_BAD)/raised.json
	$(ENERGY_COUNTS) --counts $(ENERGY_BAD)/raised.json >$(ENERGY_BAD)/raised.txt; test $$? -eq 1
	grep -E '^FAIL workload energy with the SRAM access counts [0-9,.]+ nJ is above its bar of [0-9,]+ nJ$$' \
	  $(ENERGY_BAD)/raised.txt
	grep -Fx 'ENERGY COUNTS FAIL' $(ENERGY_BAD)/raised.txt
	@echo "energy-counts-bad: the missing macro and the raised accesses are reported"

# Planted faults of the memory test, outside sign-off, because the bench has
# no reach into the design. The project's own SRAM models take the place of
# the kit's. Every fault must end with mbist_fail high and exactly its
# macro's bit of MBIST_STATUS set, and the clean model with none.
MBIST_FAULTS_OUT ?= build/mbist_faults

.PHONY: mbist-faults mbist-faults-bad
mbist-faults:
	$(MAKE) --no-print-directory mbist-faults-sim MBIST_FAULTS_DIR=$(MBIST_FAULTS_OUT)/rtl

# the check must fail on a copy of the RTL in which the collar of the
# running-sum macro of line parity 1 never compares, and name the faults
# planted in those two macros as missed
mbist-faults-bad:
	rm -rf $(MBIST_FAULTS_OUT)/bad
	mkdir -p $(MBIST_FAULTS_OUT)/bad/rtl
	cp rtl/*.sv $(MBIST_FAULTS_OUT)/bad/rtl/
	patch -s -d $(MBIST_FAULTS_OUT)/bad/rtl <tests/mbist/no_compare.patch
	sed -e 's,^rtl/,$(MBIST_FAULTS_OUT)/bad/rtl/,' rtl/files.f >$(MBIST_FAULTS_OUT)/bad/files.f
	$(MAKE) --no-print-directory mbist-faults-sim MBIST_FAULTS_DIR=$(MBIST_FAULTS_OUT)/bad \
	  MBIST_FAULTS_RTL=$(MBIST_FAULTS_OUT)/bad/files.f >$(MBIST_FAULTS_OUT)/bad/check.log 2>&1; test $$? -ne 0
	for run in stuck_at_0 address_pin_0 last_read_sum first_read; do \
	  grep -E "^MISS $$run: fault " $(MBIST_FAULTS_OUT)/bad/check.log || { echo "not reported: $$run"; exit 1; }; \
	done
	grep -qFx '11 passed, 4 failed' $(MBIST_FAULTS_OUT)/bad/check.log
	@echo "mbist-faults-bad: the collars that never compare miss every fault of their macros"

# The clean run and one fault of each class on a gate-level netlist of the
# block, by default the synthesized one. The release runs it on its routed
# netlist.
MBIST_FAULTS_NETLIST ?= $(SYNTH_DIR)/mbe.v

.PHONY: mbist-faults-netlist mbist-faults-netlist-bad
mbist-faults-netlist:
	@test -f $(MBIST_FAULTS_NETLIST) || { echo "mbist-faults-netlist: no netlist $(MBIST_FAULTS_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory mbist-faults-netlist-sim MBIST_FAULTS_NETLIST=$(MBIST_FAULTS_NETLIST) \
	  MBIST_FAULTS_NETLIST_DIR=$(MBIST_FAULTS_OUT)/netlist

# the same on a copy of the netlist whose fail bits of pass 0's history bank 1
# and running-sum macro of line parity 1 never set, which must miss the faults
# planted in those two macros
mbist-faults-netlist-bad:
	@test -f $(MBIST_FAULTS_NETLIST) || { echo "mbist-faults-netlist-bad: no netlist $(MBIST_FAULTS_NETLIST)"; exit 1; }
	rm -rf $(MBIST_FAULTS_OUT)/netlist-bad
	$(PYTHON) scripts/run_mbist_faults.py --plant tests/mbist/no_compare_netlist.bug $(MBIST_FAULTS_NETLIST) \
	  $(MBIST_FAULTS_OUT)/netlist-bad/mbe.v
	$(MAKE) --no-print-directory mbist-faults-netlist-sim MBIST_FAULTS_NETLIST=$(MBIST_FAULTS_OUT)/netlist-bad/mbe.v \
	  MBIST_FAULTS_NETLIST_DIR=$(MBIST_FAULTS_OUT)/netlist-bad >$(MBIST_FAULTS_OUT)/netlist-bad/check.log 2>&1; test $$? -ne 0
	for run in alias_write last_read_sum; do \
	  grep -E "^MISS $$run: fault " $(MBIST_FAULTS_OUT)/netlist-bad/check.log || { echo "not reported: $$run"; exit 1; }; \
	done
	grep -qFx '5 passed, 2 failed' $(MBIST_FAULTS_OUT)/netlist-bad/check.log
	@echo "mbist-faults-netlist-bad: the fail bits that never set miss the faults of their macros"

# The SRAM enable monitors of make sim must fail the resets run on a copy of
# the RTL whose core reset sets the running-sum macros' enables, which only
# they see: each such macro is enabled once after every core reset.
SRAM_ENABLES_BAD = build/sram-enables-bad

.PHONY: sram-enables-bad
sram-enables-bad:
	rm -rf $(SRAM_ENABLES_BAD)
	mkdir -p $(SRAM_ENABLES_BAD)/rtl
	cp rtl/*.sv $(SRAM_ENABLES_BAD)/rtl/
	patch -s -d $(SRAM_ENABLES_BAD)/rtl <tests/sram_enable/enable_after_reset.patch
	sed -e 's,^rtl/,$(SRAM_ENABLES_BAD)/rtl/,' rtl/files.f >$(SRAM_ENABLES_BAD)/files.f
	$(MAKE) --no-print-directory sim-run SIM_RUN_RTL=$(SRAM_ENABLES_BAD)/files.f SIM_RUN_TEST=resets \
	  SIM_RUN_LOG=$(SRAM_ENABLES_BAD)/resets.log; test $$? -ne 0
	for macro in 'u_pass0.u_sumstore.g_macro[0]' 'u_pass0.u_sumstore.g_macro[1]' \
	  'u_pass1.u_sumstore.g_macro[0]' 'u_pass1.u_sumstore.g_macro[1]'; do \
	  grep -qF "$$macro.u_sram.u_macro.u_enable_monitor: A_MEN 1 while every macro must be idle" \
	    $(SRAM_ENABLES_BAD)/resets.log || { echo "not reported: $$macro"; exit 1; }; \
	done
	! grep -F 'u_history' $(SRAM_ENABLES_BAD)/resets.log | grep -qF 'u_enable_monitor'
	grep -q '^BENCH FAIL' $(SRAM_ENABLES_BAD)/resets.log
	@echo "sram-enables-bad: the running-sum macros enabled after the core reset are reported"

# The copy check of the register file must fail the registers run on a copy
# of the RTL whose transform differences load at the transform write itself,
# one edge early, so that the copy takes a difference without the last write.
COPY_ASSERT_BAD = build/copy-assert-bad

.PHONY: copy-assert-bad
copy-assert-bad:
	rm -rf $(COPY_ASSERT_BAD)
	mkdir -p $(COPY_ASSERT_BAD)/rtl
	cp rtl/*.sv $(COPY_ASSERT_BAD)/rtl/
	patch -s -d $(COPY_ASSERT_BAD)/rtl <tests/copy/stale_difference.patch
	sed -e 's,^rtl/,$(COPY_ASSERT_BAD)/rtl/,' rtl/files.f >$(COPY_ASSERT_BAD)/files.f
	$(MAKE) --no-print-directory sim-run SIM_RUN_RTL=$(COPY_ASSERT_BAD)/files.f SIM_RUN_TEST=registers \
	  SIM_RUN_LOG=$(COPY_ASSERT_BAD)/registers.log; test $$? -ne 0
	grep -m 3 -F 'is not current less previous of the committed set' $(COPY_ASSERT_BAD)/registers.log
	@echo "copy-assert-bad: the stale difference at the copy is reported"

# the running sums' line checks must fire on a copy of the RTL whose current
# line register shifts on every advancing edge; the bench alone passes the
# run edges on it
RUNSUM_ASSERT_BAD = build/runsum-assert-bad

.PHONY: runsum-assert-bad
runsum-assert-bad:
	rm -rf $(RUNSUM_ASSERT_BAD)
	mkdir -p $(RUNSUM_ASSERT_BAD)/rtl
	cp rtl/*.sv $(RUNSUM_ASSERT_BAD)/rtl/
	patch -s -d $(RUNSUM_ASSERT_BAD)/rtl <tests/runsum/shift_every_edge.patch
	sed -e 's,^rtl/,$(RUNSUM_ASSERT_BAD)/rtl/,' rtl/files.f >$(RUNSUM_ASSERT_BAD)/files.f
	$(MAKE) --no-print-directory sim-run SIM_RUN_RTL=$(RUNSUM_ASSERT_BAD)/files.f SIM_RUN_TEST=edges \
	  SIM_RUN_LOG=$(RUNSUM_ASSERT_BAD)/edges.log; test $$? -ne 0
	grep -m 3 -F 'shifted without a pixel leaving stage 7' $(RUNSUM_ASSERT_BAD)/edges.log
	@echo "runsum-assert-bad: the line register's shift without a pixel is reported"

# The whole 540-line field of the pan that the workload run projects from
# 16 lines, outside CI. Its case is generated into the build folder, and the
# projected cycles must not be fewer than the whole field's.
THROUGHPUT_DIR = build/throughput
THROUGHPUT_PROJECTED ?= $(THROUGHPUT_DIR)/projected.log
THROUGHPUT_WHOLE ?= $(THROUGHPUT_DIR)/field.log

.PHONY: throughput-field throughput-compare throughput-compare-bad throughput-bad
throughput-field:
	mkdir -p $(THROUGHPUT_DIR)
	$(PYTHON) model/make_cases.py --pan-field $(THROUGHPUT_DIR)/pan_field.hex
	$(MAKE) --no-print-directory throughput-field-sim THROUGHPUT_FIELD_CASE=$(THROUGHPUT_DIR)/pan_field.hex \
	  THROUGHPUT_FIELD_LOG=$(THROUGHPUT_DIR)/field.log; status=$$?; tail -1 $(THROUGHPUT_DIR)/field.log; test $$status -eq 0
	$(MAKE) --no-print-directory sim-run SIM_RUN_TEST=pan SIM_RUN_LOG=$(THROUGHPUT_DIR)/projected.log; status=$$?; \
	  tail -1 $(THROUGHPUT_DIR)/projected.log; test $$status -eq 0
	$(MAKE) --no-print-directory throughput-compare

throughput-compare:
	@awk '/^pan: 1080i60 field/ {sub(/^pan: /, ""); print FILENAME ": " $$0; cycles[FILENAME == ARGV[1]] = $$5} \
	  END {projected = cycles[1]; whole = cycles[0]; \
	  if (projected == "" || whole == "") {print "throughput-compare: FAIL, a figure is missing"; exit 1} \
	  if (projected + 0 < whole + 0) {print "throughput-compare: FAIL, projected " projected " cycles, fewer than the whole field, " whole; exit 1} \
	  print "throughput-compare: PASS, projected " projected " cycles, whole field " whole}' \
	  $(THROUGHPUT_PROJECTED) $(THROUGHPUT_WHOLE)

# the compare must fail on a projected log one cycle short of the whole field,
# and on an empty one
throughput-compare-bad:
	@test -f $(THROUGHPUT_WHOLE) || { echo "throughput-compare-bad: no $(THROUGHPUT_WHOLE), run make throughput-field first"; exit 1; }
	awk '/^pan: 1080i60 field/ {$$6 = $$6 - 1; $$4 = "projected"; $$5 = "to"} {print}' $(THROUGHPUT_WHOLE) \
	  >$(THROUGHPUT_DIR)/short.log
	$(MAKE) --no-print-directory throughput-compare THROUGHPUT_PROJECTED=$(THROUGHPUT_DIR)/short.log \
	  >$(THROUGHPUT_DIR)/compare-bad.txt; test $$? -ne 0
	grep -E '^throughput-compare: FAIL, projected [0-9]+ cycles, fewer than the whole field, [0-9]+$$' \
	  $(THROUGHPUT_DIR)/compare-bad.txt
	$(MAKE) --no-print-directory throughput-compare THROUGHPUT_PROJECTED=/dev/null >$(THROUGHPUT_DIR)/compare-empty.txt; \
	  test $$? -ne 0
	grep -Fx 'throughput-compare: FAIL, a figure is missing' $(THROUGHPUT_DIR)/compare-empty.txt
	@echo "throughput-compare-bad: the projection one cycle short and the empty log are reported"

# The pan measurement must pass on the design and the pending list as they
# are, and fail on each bad input with its own line: bank schedulers that
# read no word ahead of stage 6 (below 664), a pending list without the
# release goal's row, a missing one and one with a row without a reason, an
# input pause in a steady line and one in the first lines of a stripe, a
# case of another shape, and a case with one line mark cleared.
THROUGHPUT_BAD = build/throughput-bad
THROUGHPUT_BAD_RUN = $(MAKE) --no-print-directory sim-run SIM_RUN_TEST=pan

throughput-bad:
	rm -rf $(THROUGHPUT_BAD)
	mkdir -p $(THROUGHPUT_BAD)/rtl
	$(THROUGHPUT_BAD_RUN) SIM_RUN_LOG=$(THROUGHPUT_BAD)/clean.log
	grep -Fx 'BENCH PASS' $(THROUGHPUT_BAD)/clean.log
	cp rtl/*.sv $(THROUGHPUT_BAD)/rtl/
	patch -s -d $(THROUGHPUT_BAD)/rtl <tests/throughput/late_reads.patch
	sed -e 's,^rtl/,$(THROUGHPUT_BAD)/rtl/,' rtl/files.f >$(THROUGHPUT_BAD)/files.f
	$(THROUGHPUT_BAD_RUN) SIM_RUN_RTL=$(THROUGHPUT_BAD)/files.f SIM_RUN_LOG=$(THROUGHPUT_BAD)/late_reads.log; test $$? -ne 0
	grep -E "^ERROR pan: [0-9]+ input pixels per 1,000 cycles, below the specification's 664" $(THROUGHPUT_BAD)/late_reads.log
	grep -vF ':goals:release_pixels_per_kcycle' tb/pending >$(THROUGHPUT_BAD)/pending_without_row
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS=+pending=$(THROUGHPUT_BAD)/pending_without_row \
	  SIM_RUN_LOG=$(THROUGHPUT_BAD)/without_row.log; test $$? -ne 0
	grep -F 'below the release goal of 726, and $(THROUGHPUT_BAD)/pending_without_row lists no row' \
	  $(THROUGHPUT_BAD)/without_row.log
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS=+pending=$(THROUGHPUT_BAD)/no_pending SIM_RUN_LOG=$(THROUGHPUT_BAD)/no_pending.log; \
	  test $$? -ne 0
	grep -F 'cannot read the pending list $(THROUGHPUT_BAD)/no_pending' $(THROUGHPUT_BAD)/no_pending.log
	{ cat tb/pending; echo 'mbe:bench'; } >$(THROUGHPUT_BAD)/pending_unparsed
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS=+pending=$(THROUGHPUT_BAD)/pending_unparsed \
	  SIM_RUN_LOG=$(THROUGHPUT_BAD)/unparsed.log; test $$? -ne 0
	grep -F "$(THROUGHPUT_BAD)/pending_unparsed, line $$(wc -l <$(THROUGHPUT_BAD)/pending_unparsed): not a key and a reason: mbe:bench" \
	  $(THROUGHPUT_BAD)/unparsed.log
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS='+pause_line=42 +pause_cycles=100' SIM_RUN_LOG=$(THROUGHPUT_BAD)/steady_pause.log; \
	  test $$? -ne 0
	grep -F 'pan: lines 8 and 9 of stripe 2 take 1628 cycles, lines 8 and 9 of stripe 0 1528' \
	  $(THROUGHPUT_BAD)/steady_pause.log
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS='+pause_line=19 +pause_cycles=600' SIM_RUN_LOG=$(THROUGHPUT_BAD)/first_pause.log; \
	  test $$? -ne 0
	grep -F 'pan: lines 0 to 7 of stripe 1 take 6199 cycles, more than 8 steady lines (6112)' \
	  $(THROUGHPUT_BAD)/first_pause.log
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS=+pan_case=tests/cases/workload.hex SIM_RUN_LOG=$(THROUGHPUT_BAD)/shape.log; \
	  test $$? -ne 0
	grep -F 'pan: case tests/cases/workload.hex is not a 1920-wide field' $(THROUGHPUT_BAD)/shape.log
	awk '/^4/ && ++line == 5 {sub(/^4/, "0")} {print}' tests/cases/pan.hex >$(THROUGHPUT_BAD)/line_mark.hex
	$(THROUGHPUT_BAD_RUN) SIM_RUN_PLUSARGS=+pan_case=$(THROUGHPUT_BAD)/line_mark.hex \
	  SIM_RUN_LOG=$(THROUGHPUT_BAD)/line_mark.log; test $$? -ne 0
	grep -F 'pan: 64 line starts and 2 field starts transferred, expected 65 and 2' $(THROUGHPUT_BAD)/line_mark.log
	@echo "throughput-bad: the clean run passes, and each bad input fails its own check"

# The search for the pan direction with the most bank conflicts, outside
# CI. Every major axis, row step and length that a plain pan can give runs in
# the search harness with the input always valid and the output always
# ready, and the held cycles per input pixel of the steady lines go into
# $(THROUGHPUT_SEARCH_DIR)/table.txt. The search fails on a run that does not
# finish, on settings that the geometry unit did not take as the model's
# setup gives them, and on any direction that holds more than the bench's pan
# case (THROUGHPUT_SEARCH_CLAIM). Output data are not compared with the model
# here, because the bench's pan run checks them for the case that it
# measures.
THROUGHPUT_SEARCH_DIR = build/throughput-search
THROUGHPUT_SEARCH_CLAIM ?= x:64:6
THROUGHPUT_SEARCH_JOBS ?= 4
THROUGHPUT_SEARCH = $(PYTHON) tests/throughput/direction_search.py

.PHONY: throughput-search throughput-search-bad
throughput-search:
	rm -rf $(THROUGHPUT_SEARCH_DIR)
	$(THROUGHPUT_SEARCH) rows --out $(THROUGHPUT_SEARCH_DIR) --jobs $(THROUGHPUT_SEARCH_JOBS)
	$(MAKE) --no-print-directory throughput-search-sim THROUGHPUT_SEARCH_DIR=$(THROUGHPUT_SEARCH_DIR)
	$(THROUGHPUT_SEARCH) table --out $(THROUGHPUT_SEARCH_DIR) --claim $(THROUGHPUT_SEARCH_CLAIM)

# The search on two directions must fail when it claims the milder one
# (N = 85, L = 4) as the worst, when one direction expects a row step that
# the geometry unit does not take, when one is cut short by its cycle limit,
# and when a log is missing.
THROUGHPUT_SEARCH_BAD = build/throughput-search-bad

throughput-search-bad:
	rm -rf $(THROUGHPUT_SEARCH_BAD)
	$(THROUGHPUT_SEARCH) rows --out $(THROUGHPUT_SEARCH_BAD)/claim --only x:64:6,x:85:4
	$(MAKE) --no-print-directory throughput-search-sim THROUGHPUT_SEARCH_DIR=$(THROUGHPUT_SEARCH_BAD)/claim
	$(THROUGHPUT_SEARCH) table --out $(THROUGHPUT_SEARCH_BAD)/claim --claim x:64:6
	$(THROUGHPUT_SEARCH) table --out $(THROUGHPUT_SEARCH_BAD)/claim --claim x:85:4 >$(THROUGHPUT_SEARCH_BAD)/claim.txt; \
	  test $$? -ne 0
	grep -Fx 'direction-search: FAIL, 1 of 2 directions hold more than x N = +85 L = 4 (0.3232), the worst x N = +64 L = 6 (0.4922)' \
	  $(THROUGHPUT_SEARCH_BAD)/claim.txt
	mkdir -p $(THROUGHPUT_SEARCH_BAD)/runs
	cp $(THROUGHPUT_SEARCH_BAD)/claim/directions.txt $(THROUGHPUT_SEARCH_BAD)/runs/
	for share in $(THROUGHPUT_SEARCH_BAD)/claim/share*.txt; do \
	  awk '$$1 == "x_+064_6" {$$9 = 65} $$1 == "x_+085_4" {$$11 = 3000} {print}' $$share \
	    >$(THROUGHPUT_SEARCH_BAD)/runs/$$(basename $$share); \
	done
	sed -e 's,/claim/,/runs/,' $(THROUGHPUT_SEARCH_BAD)/claim/rows.txt >$(THROUGHPUT_SEARCH_BAD)/runs/rows.txt
	$(MAKE) --no-print-directory throughput-search-sim THROUGHPUT_SEARCH_DIR=$(THROUGHPUT_SEARCH_BAD)/runs
	$(THROUGHPUT_SEARCH) table --out $(THROUGHPUT_SEARCH_BAD)/runs --claim x:64:6 >$(THROUGHPUT_SEARCH_BAD)/runs.txt; \
	  test $$? -ne 0
	grep -F 'direction-search: x_+064_6: ERROR x_+064_6: the walk register does not hold the expected major axis and row step' \
	  $(THROUGHPUT_SEARCH_BAD)/runs.txt
	grep -F 'direction-search: x_+085_4: ERROR x_+085_4: field longer than 3000 cycles' $(THROUGHPUT_SEARCH_BAD)/runs.txt
	grep -Fx 'direction-search: FAIL, 2 directions failed, no figure for the claimed worst direction x N = +64 L = 6' \
	  $(THROUGHPUT_SEARCH_BAD)/runs.txt
	cp -r $(THROUGHPUT_SEARCH_BAD)/claim $(THROUGHPUT_SEARCH_BAD)/missing
	rm $(THROUGHPUT_SEARCH_BAD)/missing/logs/1.log
	$(THROUGHPUT_SEARCH) table --out $(THROUGHPUT_SEARCH_BAD)/missing --claim x:64:6 >$(THROUGHPUT_SEARCH_BAD)/missing.txt; \
	  test $$? -ne 0
	grep -F 'direction-search: run 1: no log $(THROUGHPUT_SEARCH_BAD)/missing/logs/1.log' $(THROUGHPUT_SEARCH_BAD)/missing.txt
	@echo "throughput-search-bad: the milder claim, the step not taken, the field cut short and the missing log fail"

# The setup unit alone at the range extremes, against the setup figures of
# the reference model. The case file is checked against its generator first,
# so that a change of the model cannot leave it stale.
SETUP_EXTREMES_DIR = build/setup-extremes
SETUP_EXTREMES_CASES = tests/cases/setup_extremes.hex

.PHONY: setup-extremes setup-extremes-bad
setup-extremes:
	mkdir -p $(SETUP_EXTREMES_DIR)
	$(PYTHON) tests/setup/setup_extremes.py $(SETUP_EXTREMES_DIR)/cases.hex
	cmp -s $(SETUP_EXTREMES_CASES) $(SETUP_EXTREMES_DIR)/cases.hex \
	  || { echo "setup-extremes: $(SETUP_EXTREMES_CASES) differs from what tests/setup/setup_extremes.py writes"; exit 1; }
	$(MAKE) --no-print-directory setup-extremes-sim SETUP_EXTREMES_RTL=rtl \
	  SETUP_EXTREMES_LOG=$(SETUP_EXTREMES_DIR)/unit.log; status=$$?; tail -2 $(SETUP_EXTREMES_DIR)/unit.log; test $$status -eq 0
	grep -Fxq 'SETUP EXTREMES PASS' $(SETUP_EXTREMES_DIR)/unit.log

# the same test must fail on a copy of the unit whose shift-add units are 38
# bits wide, where only the origin rows with dA and dC (or dD and dF) of
# opposite signs wrap
setup-extremes-bad:
	rm -rf $(SETUP_EXTREMES_DIR)/bad
	mkdir -p $(SETUP_EXTREMES_DIR)/bad
	cp rtl/mbe_pkg.sv rtl/mbe_clock_gate.sv rtl/mbe_setup.sv $(SETUP_EXTREMES_DIR)/bad/
	patch -s -d $(SETUP_EXTREMES_DIR)/bad <tests/setup/narrow_alu.patch
	$(MAKE) --no-print-directory setup-extremes-sim SETUP_EXTREMES_RTL=$(SETUP_EXTREMES_DIR)/bad \
	  SETUP_EXTREMES_LOG=$(SETUP_EXTREMES_DIR)/bad/unit.log; test $$? -ne 0
	grep -m 1 -F 'origin x: expected -145743666705, got 129134240239' $(SETUP_EXTREMES_DIR)/bad/unit.log
	grep -Fx 'SETUP EXTREMES FAIL: 64 mismatches in 48 cases' $(SETUP_EXTREMES_DIR)/bad/unit.log
	@echo "setup-extremes-bad: the origin rows of the narrower unit are reported"

# Proof that mutant 29 of the configured draw, in_odd of pass 1's pairing
# stage stuck at 1, changes no signal while scan_en is low. Pass 0 feeds the
# unmutated stage and a copy that the proof script mutates, with the SRAM
# read data free. Only a proved result passes.
MUTANT29_DIR ?= build/formal/mutant29
MUTANT29_WORK = $(abspath $(MUTANT29_DIR))

.PHONY: mutant29-proof mutant29-proof-bad
mutant29-proof:
	mkdir -p $(MUTANT29_DIR)
	(cd tests/formal/mutant29 && sby -f -d $(MUTANT29_WORK)/proof mutant29.sby proof) \
	  >$(MUTANT29_DIR)/proof.log 2>&1; status=$$?; \
	  grep -E 'summary: engine_0 .* returned|DONE' $(MUTANT29_DIR)/proof.log; test $$status -eq 0
	grep -qF 'DONE (PASS, rc=0)' $(MUTANT29_DIR)/proof.log

# the proof must fail with the stage fed from a free input in place of pass
# 0, and with the partner term of the assertion at 0, which shows that an
# even pixel waits in a reached state
mutant29-proof-bad:
	mkdir -p $(MUTANT29_DIR)
	for task in free_input no_partner; do \
	  (cd tests/formal/mutant29 && sby -f -d $(MUTANT29_WORK)/$$task mutant29.sby $$task) \
	    >$(MUTANT29_DIR)/$$task.log 2>&1; status=$$?; \
	  grep -E 'failed assertion|DONE' $(MUTANT29_DIR)/$$task.log; \
	  test $$status -eq 2 || { echo "mutant29-proof-bad: $$task ended with $$status, not a failed proof"; exit 1; }; \
	  grep -qF 'DONE (FAIL, rc=2)' $(MUTANT29_DIR)/$$task.log \
	    && grep -qF 'counterexample trace:' $(MUTANT29_DIR)/$$task.log \
	    && grep -qF 'failed assertion mutant29_harness.reference_partner' $(MUTANT29_DIR)/$$task.log \
	    || { echo "mutant29-proof-bad: $$task failed without a counterexample to reference_partner"; exit 1; }; \
	done
	grep -qF 'failed assertion mutant29_harness.mutant_valid' $(MUTANT29_DIR)/free_input.log
	@echo "mutant29-proof-bad: both variants fail with a counterexample"

# The whole sign-off, outside CI: synthesis, then the flow to GDS of both
# products side by side, each in a run of its own from nothing, then the
# sign-off command with its three configurations side by side (release 1.8
# in both grades, the derivative at 100 MHz) and the project's own checks on
# each layout with its own settings, in each grade where a check depends on
# the period. Release 1.8's placed and final DEF must equal run m13's. Every
# verdict is collected in one file, and the target fails unless each
# configuration says SIGNOFF PASS and every check passes. The hand-off views
# carry sign-off's extraction, but the command's faults plant theirs in the
# views, so the extraction runs alone first and the views are built from it
# before the whole run.
SIGNOFF_RUN ?= signoff
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_RUN)
SIGNOFF_OUT125 ?= build/signoff/$(SIGNOFF_RUN)-125
SIGNOFF_COMPACT_RUN ?= $(SIGNOFF_RUN)-compact
SIGNOFF_OUT_COMPACT ?= build/signoff/$(SIGNOFF_COMPACT_RUN)
# the three configurations run side by side, on five jobs each
SIGNOFF_JOBS ?= 5
SIGNOFF_LOGS = build/signoff/$(SIGNOFF_RUN)-logs
SIGNOFF_PARASITICS = build/signoff/$(SIGNOFF_RUN)-parasitics
SIGNOFF_PARASITICS_COMPACT = build/signoff/$(SIGNOFF_COMPACT_RUN)-parasitics
# relative, so that the faults of the sign-off plant their inputs in its copy
SIGNOFF_RESULTS = build/flow/$(SIGNOFF_RUN)/results/ihp-sg13g2/mbe/base
SIGNOFF_RESULTS_COMPACT = build/flow/$(SIGNOFF_COMPACT_RUN)/results/ihp-sg13g2/mbe/base
SIGNOFF_COUNTS = build/signoff/$(SIGNOFF_RUN)-sram-counts
SIGNOFF_COUNTS125 = build/signoff/$(SIGNOFF_RUN)-125-sram-counts
SIGNOFF_REPORTS_COMPACT = build/reports/$(SIGNOFF_COMPACT_RUN)

define signoff_step
	$(2) >$(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	printf '%-26s %s  %s\n' $(1) $$(test $$status -eq 0 && echo PASS || echo FAIL) \
	  "$$(grep -v '^make' $(SIGNOFF_LOGS)/$(1).log | tail -1)" >>$(SIGNOFF_LOGS)/verdicts.txt
endef

# one configuration of the sign-off command on a layout, its verdict as a step;
# OPEN, with every failure on the pending list, is not signed off and fails
define signoff_config
	signoff run $(2) -D results=$(4) -j $(SIGNOFF_JOBS) --out $(3) \
	  >$(SIGNOFF_LOGS)/$(1).log 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_LOGS)/$(1).log); \
	printf '%-26s %s  %s\n' $(1) $$(case "$$verdict" in "SIGNOFF PASS"*) echo PASS;; "SIGNOFF OPEN"*) echo OPEN;; *) echo FAIL;; esac) \
	  "$$verdict" >>$(SIGNOFF_LOGS)/verdicts.txt
endef

# a flow to GDS with its log, failing the sign-off at once if it stops
define signoff_flow
	$(MAKE) FLOW_RUN=$(1) MBE_PRODUCT=$(2) gds >$(SIGNOFF_LOGS)/flow-$(1).log 2>&1 \
	  || { tail -20 $(SIGNOFF_LOGS)/flow-$(1).log; exit 1; }
endef

.PHONY: signoff signoff-compact-checks
signoff:
	rm -rf $(SYNTH_DIR) build/flow/$(SIGNOFF_RUN) build/flow/$(SIGNOFF_COMPACT_RUN) $(SIGNOFF_LOGS) \
	  $(SIGNOFF_COUNTS) $(SIGNOFF_COUNTS125) $(SIGNOFF_REPORTS_COMPACT)
	mkdir -p $(SIGNOFF_LOGS)
	: >$(SIGNOFF_LOGS)/verdicts.txt
	$(MAKE) synth
	{ $(call signoff_flow,$(SIGNOFF_RUN),mbe); } & first=$$!; \
	{ $(call signoff_flow,$(SIGNOFF_COMPACT_RUN),mbe_compact); } & second=$$!; \
	wait $$first; status=$$?; wait $$second && test $$status -eq 0
	$(call signoff_step,def-compare,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) def-compare)
	$(call signoff_step,def-compare-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) def-compare-bad)
	$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) feeds FEEDS_DEF=$(SIGNOFF_RESULTS)/6_final.def \
	  FEEDS_OUT=build/signoff/$(SIGNOFF_RUN)-feeds.toml
	$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) feeds FEEDS_DEF=$(SIGNOFF_RESULTS_COMPACT)/6_final.def \
	  FEEDS_OUT=build/signoff/$(SIGNOFF_COMPACT_RUN)-feeds.toml
	signoff run signoff/mbe.toml --only parasitics -D results=$(SIGNOFF_RESULTS) -j 7 \
	  --out $(SIGNOFF_PARASITICS) >$(SIGNOFF_LOGS)/parasitics.log 2>&1 & \
	signoff run signoff/mbe_compact.toml --only parasitics -D results=$(SIGNOFF_RESULTS_COMPACT) -j 7 \
	  --out $(SIGNOFF_PARASITICS_COMPACT) >$(SIGNOFF_LOGS)/parasitics-compact.log 2>&1 & \
	wait
	grep -q '^PASS  *parasitics' $(SIGNOFF_LOGS)/parasitics.log
	grep -q '^PASS  *parasitics' $(SIGNOFF_LOGS)/parasitics-compact.log
	$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) views VIEWS_SPEF_DIR=$(SIGNOFF_PARASITICS)/parasitics
	$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) views VIEWS_SPEF_DIR=$(SIGNOFF_PARASITICS_COMPACT)/parasitics
	{ $(call signoff_config,signoff,signoff/mbe.toml,$(SIGNOFF_OUT),$(SIGNOFF_RESULTS)); } & \
	{ $(call signoff_config,signoff125,signoff/mbe125.toml,$(SIGNOFF_OUT125),$(SIGNOFF_RESULTS)); } & \
	{ $(call signoff_config,signoff-compact,signoff/mbe_compact.toml,$(SIGNOFF_OUT_COMPACT),$(SIGNOFF_RESULTS_COMPACT)); } & \
	wait
	$(call signoff_step,xcheck,$(MAKE) xcheck)
	$(call signoff_step,scan-flush,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) scan-flush SCAN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v)
	$(call signoff_step,reports,MBE_CLK_PERIOD=10 $(MAKE) FLOW_RUN=$(SIGNOFF_RUN) reports \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics)
	$(call signoff_step,reports125,MBE_CLK_PERIOD=8 $(MAKE) FLOW_RUN=$(SIGNOFF_RUN) reports \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT125)/parasitics REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,check-floorplan,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) check-floorplan)
	$(call signoff_step,views-check,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) views-check VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics)
	$(call signoff_step,lef-compare,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) lef-compare)
	$(call signoff_step,lef-compare-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) lef-compare-bad)
	$(call signoff_step,density,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) density)
	$(call signoff_step,stall-count,$(MAKE) stall-count-test)
	$(call signoff_step,mutant29-proof,$(MAKE) mutant29-proof)
	$(call signoff_step,mbist-faults,$(MAKE) mbist-faults)
	$(call signoff_step,mbist-netlist,$(MAKE) mbist-faults-netlist MBIST_FAULTS_NETLIST=$(SIGNOFF_RESULTS)/6_final.v)
	$(call signoff_step,power-report,$(MAKE) power-report POWER_RUN=$(SIGNOFF_OUT) POWER_RESULTS=$(SIGNOFF_RESULTS))
	$(call signoff_step,power-report-bad,$(MAKE) power-report-bad POWER_RUN=$(SIGNOFF_OUT) POWER_RESULTS=$(SIGNOFF_RESULTS))
	$(call signoff_step,power-report125,$(MAKE) power-report POWER_RUN=$(SIGNOFF_OUT125) POWER_RESULTS=$(SIGNOFF_RESULTS))
	$(call signoff_step,sram-counts,$(MAKE) sram-counts SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS))
	$(call signoff_step,sram-counts125,$(MAKE) sram-counts SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS125) SRAM_COUNTS_PERIOD=8)
	$(call signoff_step,energy-counts,$(MAKE) energy-counts ENERGY_RUN=$(SIGNOFF_OUT) SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS))
	$(call signoff_step,energy-counts-bad,$(MAKE) energy-counts-bad ENERGY_RUN=$(SIGNOFF_OUT) SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS))
	$(call signoff_step,energy-counts125,$(MAKE) energy-counts ENERGY_RUN=$(SIGNOFF_OUT125) SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS125))
	$(call signoff_step,decap-report,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) decap-report)
	$(call signoff_step,spare-report,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) spare-report)
	$(call signoff_step,spare-report-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) spare-report-bad)
	$(call signoff_step,clock-levels,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) clock-levels REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics)
	$(call signoff_step,clock-spread,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) clock-spread REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics)
	$(call signoff_step,path-classes,MBE_CLK_PERIOD=8 $(MAKE) FLOW_RUN=$(SIGNOFF_RUN) path-classes \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT125)/parasitics REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,path-classes-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) path-classes-bad \
	  REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,branch-table,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) branch-table \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT125)/parasitics REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,branch-table-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) branch-table-bad \
	  REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,sram-leads,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) sram-leads \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT125)/parasitics REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,hold-list,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) hold-list \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT125)/parasitics REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,balance-corrections-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) balance-corrections-bad \
	  REPORT_DIR=build/reports/$(SIGNOFF_RUN)-125)
	$(call signoff_step,clock-spread-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) clock-spread-bad)
	$(call signoff_step,corrections-check,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) corrections-check)
	$(call signoff_step,corrections-check-bad,$(MAKE) FLOW_RUN=$(SIGNOFF_RUN) corrections-check-bad)
	$(MAKE) --no-print-directory signoff-compact-checks
	@cat $(SIGNOFF_LOGS)/verdicts.txt
	! grep -q '^[^ ]* *\(FAIL\|OPEN\)' $(SIGNOFF_LOGS)/verdicts.txt

# the own checks of the derivative's layout, at its 10 ns, into the verdicts
# of make signoff
signoff-compact-checks: export MBE_CLK_PERIOD = 10
signoff-compact-checks:
	$(call signoff_step,scan-flush-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) scan-flush \
	  SCAN_NETLIST=$(SIGNOFF_RESULTS_COMPACT)/6_final.v)
	$(call signoff_step,reports-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) reports \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,check-floorplan-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) check-floorplan)
	$(call signoff_step,views-check-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) views-check \
	  VIEWS_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,density-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) density)
	$(call signoff_step,mbist-netlist-compact,$(MAKE) mbist-faults-netlist \
	  MBIST_FAULTS_NETLIST=$(SIGNOFF_RESULTS_COMPACT)/6_final.v MBIST_FAULTS_OUT=build/mbist-faults-compact)
	$(call signoff_step,power-report-compact,$(MAKE) power-report POWER_RUN=$(SIGNOFF_OUT_COMPACT) \
	  POWER_RESULTS=$(SIGNOFF_RESULTS_COMPACT))
	$(call signoff_step,energy-counts-compact,$(MAKE) energy-counts ENERGY_RUN=$(SIGNOFF_OUT_COMPACT) \
	  SRAM_COUNTS_DIR=$(SIGNOFF_COUNTS))
	$(call signoff_step,decap-report-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) decap-report)
	$(call signoff_step,spare-report-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) spare-report)
	$(call signoff_step,spare-report-bad-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) spare-report-bad)
	$(call signoff_step,clock-levels-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) clock-levels \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,clock-spread-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) clock-spread \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,clock-spread-bad-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) clock-spread-bad)
	$(call signoff_step,path-classes-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) path-classes \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,branch-table-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) branch-table \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,branch-table-bad-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) branch-table-bad)
	$(call signoff_step,sram-leads-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) sram-leads \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,hold-list-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) hold-list \
	  REPORT_SPEF_DIR=$(SIGNOFF_OUT_COMPACT)/parasitics)
	$(call signoff_step,corrections-check-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) corrections-check)
	$(call signoff_step,corrections-yield-compact,$(MAKE) FLOW_RUN=$(SIGNOFF_COMPACT_RUN) balance-corrections \
	  BALANCE_CORRECTIONS_OUT=$(SIGNOFF_REPORTS_COMPACT)/balance_corrections.txt)
	$(call signoff_step,corrections-compare-compact,$(MAKE) corrections-compare \
	  CORRECTIONS_BEFORE=flow/balance_corrections_compact.txt CORRECTIONS_AFTER=$(SIGNOFF_REPORTS_COMPACT)/balance_corrections.txt)

# The hand-off LEF must keep the outline and every pin of release 1.6, whose
# outline and pins are kept in LEF_REFERENCE. make lef-reference writes that
# file from the release 1.6 LEF (LEF_REFERENCE_SOURCE, views/mbe.lef of flow
# run g2 built from commit 5346e2b), which equals release 1.5's. The
# comparison must fail on a copy with two pins swapped. Release 1.6's outline
# is that of product mbe alone, so both targets stop on a run of another
# product.
LEF_REFERENCE = tests/fixtures/release_1.6/mbe.lef
LEF_REFERENCE_SOURCE ?=
LEF_CHANGED ?= $(FLOW_WORK)/views/$(MBE_VIEW_NAME).lef
LEF_BAD = build/lef-compare-bad

define lef_product
	@test "$(MBE_PRODUCT)" = mbe || { echo "$(1): flow run $(FLOW_RUN) holds product $(MBE_PRODUCT), and only product mbe keeps release 1.6's outline and pins, so its LEF is not compared"; exit 1; }
endef

.PHONY: lef-reference lef-compare lef-compare-bad
lef-reference:
	@test -f "$(LEF_REFERENCE_SOURCE)" || { echo "lef-reference: LEF_REFERENCE_SOURCE names no LEF"; exit 1; }
	mkdir -p $(dir $(LEF_REFERENCE))
	$(PYTHON) scripts/lef_compare.py --base $(LEF_REFERENCE_SOURCE) --write-reference $(LEF_REFERENCE) \
	  --reference-command "make lef-reference"

lef-compare:
	$(call lef_product,lef-compare)
	$(PYTHON) scripts/lef_compare.py --base $(LEF_REFERENCE) --changed $(LEF_CHANGED)

lef-compare-bad:
	$(call lef_product,lef-compare-bad)
	mkdir -p $(LEF_BAD)
	sed -e 's/s_axis_tdata\[0\]/s_axis_tdata[x]/g; s/s_axis_tdata\[1\]/s_axis_tdata[0]/g; s/s_axis_tdata\[x\]/s_axis_tdata[1]/g' \
	  $(LEF_CHANGED) >$(LEF_BAD)/mbe.lef
	$(PYTHON) scripts/lef_compare.py --base $(LEF_REFERENCE) --changed $(LEF_BAD)/mbe.lef >$(LEF_BAD)/report.txt; \
	  test $$? -eq 1
	grep -F "FAIL pins: 197 pins, missing [], added [], direction, use or shapes differ ['s_axis_tdata[0]', 's_axis_tdata[1]']" \
	  $(LEF_BAD)/report.txt
	@echo "lef-compare-bad: the swapped pins are reported"

# The feed points of the IR analysis follow the TopMetal1 straps of the
# final layout. They are computed under build/ and must equal the committed
# signoff/mbe_feeds.toml, which sign-off reads, so that a release build
# leaves the checkout as it was. A grid that moves on purpose needs the new
# file committed before sign-off.
FEEDS_DEF ?= $(FLOW_RESULTS)/6_final.def
FEEDS_OUT ?= $(FLOW_WORK)/feeds.toml
FEEDS_BAD = build/feeds-bad

.PHONY: feeds feeds-bad
feeds:
	@test -f $(FEEDS_DEF) || { echo "feeds: no layout $(FEEDS_DEF)"; exit 1; }
	mkdir -p $(dir $(FEEDS_OUT))
	$(PYTHON) scripts/feed_points.py --def $(FEEDS_DEF) --out $(FEEDS_OUT) --against $(MBE_FEEDS)

# the comparison must fail on a copy of the layout whose first VDD strap on
# TopMetal1 stands one track further east
feeds-bad:
	@test -f $(FEEDS_DEF) || { echo "feeds-bad: no layout $(FEEDS_DEF)"; exit 1; }
	mkdir -p $(FEEDS_BAD)
	awk '/^ *- VDD / {vdd = 1} vdd && !done && $$1 == "NEW" && $$2 == "TopMetal1" && $$6 == "STRIPE" { \
	  x = $$8; gsub("\\( " x " ", "( " x + 480 " "); done = 1} {print}' $(FEEDS_DEF) >$(FEEDS_BAD)/6_final.def
	! cmp -s $(FEEDS_DEF) $(FEEDS_BAD)/6_final.def
	$(MAKE) --no-print-directory feeds FEEDS_DEF=$(FEEDS_BAD)/6_final.def FEEDS_OUT=$(FEEDS_BAD)/feeds.toml \
	  >$(FEEDS_BAD)/feeds.log 2>&1; test $$? -ne 0
	grep -F 'feed_points: FAIL, $(FEEDS_BAD)/feeds.toml differs from $(MBE_FEEDS) at lines 4' $(FEEDS_BAD)/feeds.log
	@echo "feeds-bad: the moved VDD strap is reported"

# Decap cells of a layout by region, with their capacitance per mm2 and the
# free sites of the rows. Neither the Liberty nor the LEF views of the decap
# cells give their capacitance, so it is simulated from the kit's SPICE
# netlists at the typical corner first.
PDK_ROOT ?= /opt/pdk
DECAP_DEF ?= $(FLOW_RESULTS)/6_final.def
DECAP_DIR ?= $(FLOW_WORK)/decap
DECAP_BAD = build/decap-bad

.PHONY: decap-report decap-report-bad
decap-report:
	@test -f $(DECAP_DEF) || { echo "decap-report: no layout $(DECAP_DEF)"; exit 1; }
	mkdir -p $(DECAP_DIR)
	$(PYTHON) scripts/decap_capacitance.py --pdk $(PDK_ROOT)/ihp-sg13g2 --work $(DECAP_DIR)/spice \
	  --out $(DECAP_DIR)/capacitance.txt
	$(PYTHON) scripts/decap_report.py --def $(DECAP_DEF) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --capacitance $(DECAP_DIR)/capacitance.txt >$(DECAP_DIR)/decap.txt; \
	  status=$$?; cat $(DECAP_DIR)/decap.txt; test $$status -eq 0

# the report must fail on a copy of the layout whose hold buffers, some of
# them in the SRAM channels, are renamed decap cells
decap-report-bad:
	@test -f $(DECAP_DEF) || { echo "decap-report-bad: no layout $(DECAP_DEF)"; exit 1; }
	mkdir -p $(DECAP_BAD)
	sed -E 's/^( *- hold[0-9]+) sg13g2_[a-z0-9_]+ \+/\1 sg13g2_decap_8 +/' $(DECAP_DEF) >$(DECAP_BAD)/layout.def
	$(MAKE) --no-print-directory decap-report DECAP_DEF=$(DECAP_BAD)/layout.def DECAP_DIR=$(DECAP_BAD) \
	  >$(DECAP_BAD)/report.log 2>&1; test $$? -ne 0
	grep -E '^FAIL decap placement: [0-9]+ decap cells outside the decap regions .*in channel' $(DECAP_BAD)/decap.txt
	grep -Fx 'DECAP FAIL' $(DECAP_BAD)/decap.txt
	@echo "decap-report-bad: the decap cells in the SRAM channels are reported"

# Spare cell clusters of a layout (6_final.def by default): completeness,
# reach, tied inputs, open outputs, dont_touch, and the spare flops' clock,
# reset, scan enable and chains. The DEF does not carry dont_touch, so the
# list is first written from the stage's database beside it. The layout is
# never remade here (make -o), and a list older than its DEF is written
# again. SPARE_USED names the spares that a metal-only change has used.
SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_DONT_TOUCH = $(abspath $(SPARE_DEF:.def=_dont_touch.txt))
SPARE_DIR ?= $(FLOW_WORK)/spares
SPARE_USED ?=
SPARE_LIST ?=
SPARE_BAD = build/spare-bad
SPARE_REPORT = $(PYTHON) scripts/spare_report.py $(addprefix --lef ,$(FLOW_LEFS))

.PHONY: spare-report spare-report-bad spare-list
spare-report:
	@test -f $(SPARE_DEF) || { echo "spare-report: no layout $(SPARE_DEF)"; exit 1; }
	test $(SPARE_DONT_TOUCH) -nt $(SPARE_DEF) || rm -f $(SPARE_DONT_TOUCH)
	$(MAKE) --no-print-directory -o $(abspath $(SPARE_DEF)) $(SPARE_DONT_TOUCH)
	mkdir -p $(SPARE_DIR)
	$(SPARE_REPORT) --def $(SPARE_DEF) --dont-touch $(SPARE_DONT_TOUCH) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_LIST),--list $(SPARE_LIST) --list-command 'make spare-list FLOW_RUN=$(FLOW_RUN)$(if $(SPARE_USED), SPARE_USED=$(SPARE_USED))') \
	  >$(SPARE_DIR)/spares.txt; status=$$?; cat $(SPARE_DIR)/spares.txt; test $$status -eq 0

# the spare list of the integration notes, from the release layout, with the
# spares that a change has used (SPARE_USED) marked; the list is written even
# where the report fails
spare-list:
	$(MAKE) --no-print-directory spare-report SPARE_LIST=doc/spare_cells.csv

# The report must fail on a copy of the layout and its list with six faults:
# a cluster without its xor, a spare output on a logic net, a spare gate off
# the dont_touch list, a spare flop cut out of its chain, the clusters around
# the die centre removed, and a spare flop on the ungated clock. The copy is planted at run time, and the
# planter names the items that must fail.
spare-report-bad:
	@test -f $(SPARE_DEF) || { echo "spare-report-bad: no layout $(SPARE_DEF)"; exit 1; }
	test $(SPARE_DONT_TOUCH) -nt $(SPARE_DEF) || rm -f $(SPARE_DONT_TOUCH)
	$(MAKE) --no-print-directory -o $(abspath $(SPARE_DEF)) $(SPARE_DONT_TOUCH)
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_DEF) --dont-touch $(SPARE_DONT_TOUCH) --out $(SPARE_BAD)
	test $$(wc -l <$(SPARE_BAD)/expected.txt) -eq 6
	$(SPARE_REPORT) --def $(SPARE_BAD)/mbe.def --dont-touch $(SPARE_BAD)/dont_touch.txt \
	  >$(SPARE_BAD)/report.txt; test $$? -eq 1
	while read -r item; do \
	  grep -F "FAIL $$item:" $(SPARE_BAD)/report.txt || { echo "not reported: $$item"; exit 1; }; \
	done <$(SPARE_BAD)/expected.txt
	grep -Fx 'SPARE REPORT FAIL' $(SPARE_BAD)/report.txt
	@echo "spare-report-bad: every planted fault reported"

# The kit's whole DRC deck, extra rules included, on one layout: the sign-off
# configuration of the run's product with extra_rules set, judged for drc
# alone. It runs on one
# core for over an hour, so it stays out of the signoff target.
DRC_FULL_RUN ?= drc-full
DRC_FULL_RESULTS ?= $(FLOW_RESULTS)
.PHONY: drc-full
drc-full:
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/mbe_block.toml >build/signoff/mbe_block_full_deck.toml
	grep -qx 'extra_rules = true' build/signoff/mbe_block_full_deck.toml
	{ echo 'name = "$(MBE_PRODUCT)"'; sed -e 's,"signoff/mbe_block.toml","build/signoff/mbe_block_full_deck.toml",' \
	  signoff/$(MBE_PRODUCT).toml; } >build/signoff/$(MBE_PRODUCT)_full_deck.toml
	grep -qF '"build/signoff/mbe_block_full_deck.toml"' build/signoff/$(MBE_PRODUCT)_full_deck.toml
	signoff run build/signoff/$(MBE_PRODUCT)_full_deck.toml --only drc -D results=$(DRC_FULL_RESULTS) \
	  --out build/signoff/$(DRC_FULL_RUN)

# the hand-off views held against the routed block: LEF pins against the pin
# order, the SDC views against the mode constraints, the SPEF views against
# sign-off's extraction and the layout's nets, the Liberty views against the
# block's own port timing with the same corner's SPEF, the netlist linked
# against the kit, and the merged GDS
VIEWS_CHECK_DIR ?= build/views-check-$(FLOW_RUN)
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --name $(MBE_VIEW_NAME) --pin-order flow/pin_order.txt \
	--constraints constraints --platform $(REPORT_PLATFORM) --spef-source $(VIEWS_SPEF_DIR) --jobs 4

# The views are those of the run's product. Its first speed grade's SDC
# views are judged with every other view, and each further grade's SDC views
# (grade 125 of release 1.8) and the Liberty views against them again at the
# grade's period.
grade_name = $(firstword $(subst :, ,$(1)))
grade_period = $(lastword $(subst :, ,$(1)))
views_grade_sdc = --sdc func=$(VIEWS)/$(1)_func.sdc --sdc shift=$(VIEWS)/$(1)_shift.sdc \
	--sdc-fast func=$(VIEWS)/$(1)_func_fast.sdc --sdc-fast shift=$(VIEWS)/$(1)_shift_fast.sdc
VIEWS_FIRST_GRADE = $(firstword $(MBE_VIEW_GRADES))
VIEWS_MORE_GRADES = $(wordlist 2,$(words $(MBE_VIEW_GRADES)),$(MBE_VIEW_GRADES))

.PHONY: views-check views-check-bad
views-check:
	@test -n "$(MBE_VIEW_NAME)" -a -n "$(MBE_VIEW_GRADES)" \
	  || { echo "views-check: $(PRODUCT_SETTINGS) names no view prefix or grades (MBE_VIEW_NAME, MBE_VIEW_GRADES)"; exit 1; }
	mkdir -p $(VIEWS_CHECK_DIR)
	MBE_CLK_PERIOD=$(call grade_period,$(VIEWS_FIRST_GRADE)) $(VIEWS_CHECK) --views $(VIEWS) \
	  $(call views_grade_sdc,$(call grade_name,$(VIEWS_FIRST_GRADE))) \
	  --work $(VIEWS_CHECK_DIR) --out $(VIEWS_CHECK_DIR)/views_check.txt $(if $(VIEWS_CHECK_ONLY),--only $(VIEWS_CHECK_ONLY))
	$(if $(filter-out sdc timing,$(subst $(comma), ,$(VIEWS_CHECK_ONLY))),,$(foreach grade,$(VIEWS_MORE_GRADES),\
	  MBE_CLK_PERIOD=$(call grade_period,$(grade)) $(VIEWS_CHECK) --views $(VIEWS) \
	  $(call views_grade_sdc,$(call grade_name,$(grade))) --work $(VIEWS_CHECK_DIR)/$(call grade_name,$(grade)) \
	  --out $(VIEWS_CHECK_DIR)/views_check_$(call grade_name,$(grade)).txt --only $(or $(VIEWS_CHECK_ONLY),sdc$(comma)timing) &&) true)

# Each check must fail on a view with a planted fault: two north pins swapped,
# rst_n moved to the east edge and m_axis_tready left out of the LEF; the SDC
# that sources the arrival helper; the clk input delays 0.2 ns late in the
# func SDC and the slow Liberty given as the fast one; the slow func SDC
# given as the fast one; an SDC view that names the nominal SPEF; a views
# folder that also holds a SPEF without a corner, with the net of
# m_axis_tready renamed in the fast SPEF; the slow SPEF given as the fast one;
# the flow's nominal SPEF given for both corners, against which the Liberty
# views no longer match; a cell that the kit lacks, and a renamed port, in
# the netlist; the GDS with one SRAM cell left empty, as before the merge.
# The die width and the pin places in the expected lines are read from the
# product's LEF view.
VIEWS_BAD = build/views-check-$(FLOW_RUN)-bad
VIEWS_NAME = $(VIEWS)/$(MBE_VIEW_NAME)
VIEWS_BAD_NAME = $(VIEWS_BAD)/$(MBE_VIEW_NAME)
lef_width = $$(awk '$$1 == "SIZE" {print $$2; exit}' $(1))
lef_pin_x = $$(awk -v pin='$(2)' '$$1 == "PIN" {inside = ($$2 == pin)} inside && $$1 == "RECT" {printf "%.2f", ($$2 + $$4) / 2; exit}' $(1))

views-check-bad: export MBE_CLK_PERIOD = $(call grade_period,$(VIEWS_FIRST_GRADE))
views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	width=$(call lef_width,$(VIEWS_NAME).lef); test -n "$$width" || { echo "views-check-bad: no SIZE in $(VIEWS_NAME).lef"; exit 1; }; \
	  east=$$(awk -v width=$$width 'BEGIN {print width - 1}'); \
	  sed -e 's/s_axis_tdata\[0\]/s_axis_tdata[x]/g; s/s_axis_tdata\[1\]/s_axis_tdata[0]/g; s/s_axis_tdata\[x\]/s_axis_tdata[1]/g' \
	  -e "/PIN rst_n$$/,/END rst_n$$/s/RECT  0 \([0-9.]*\) 1 /RECT  $$east \1 $$width /" \
	  -e '/PIN m_axis_tready$$/,/END m_axis_tready$$/d' $(VIEWS_NAME).lef >$(VIEWS_BAD_NAME).lef
	$(VIEWS_CHECK) --views $(VIEWS) --lef $(VIEWS_BAD_NAME).lef --only lef \
	  --work $(VIEWS_BAD)/lef --out $(VIEWS_BAD)/lef.txt >/dev/null; test $$? -eq 1
	grep -F "FAIL lef/order/north: 169 pins, out of order ['s_axis_tdata[0] at $(call lef_pin_x,$(VIEWS_NAME).lef,s_axis_tdata[1])', 's_axis_tdata[1] at $(call lef_pin_x,$(VIEWS_NAME).lef,s_axis_tdata[0])']" $(VIEWS_BAD)/lef.txt
	grep -F "FAIL lef/side/west: 25 pins, 1 elsewhere ['rst_n on east']" $(VIEWS_BAD)/lef.txt
	grep -F "FAIL lef/pins: 195 listed pins, missing ['m_axis_tready']" $(VIEWS_BAD)/lef.txt
	$(VIEWS_CHECK) --views $(VIEWS) --sdc func=constraints/mbe_func.sdc --only sdc \
	  --work $(VIEWS_BAD)/sdc --out $(VIEWS_BAD)/sdc.txt >/dev/null; test $$? -eq 1
	grep -F "FAIL sdc/func/standalone: holds ['a path', 'a source command', 'the arrival helper']" $(VIEWS_BAD)/sdc.txt
	grep -F 'FAIL sdc/func/source: layout not named' $(VIEWS_BAD)/sdc.txt
	perl -pe 's/^(set_input_delay )(\S+)( -clock \[get_clocks \{clk\}\] -max)/$$1.sprintf("%.4f", $$2 + 0.2).$$3/e' \
	  $(VIEWS_NAME)_func.sdc >$(VIEWS_BAD_NAME)_func.sdc
	$(VIEWS_CHECK) --views $(VIEWS) --sdc func=$(VIEWS_BAD_NAME)_func.sdc --fast-lib $(VIEWS_NAME)_slow.lib --only timing \
	  --work $(VIEWS_BAD)/timing --out $(VIEWS_BAD)/timing.txt >/dev/null; test $$? -eq 1
	grep -E 'FAIL sdc/func/slow: largest difference 0\.(1999|2000|2001) ns' $(VIEWS_BAD)/timing.txt
	grep -F 'PASS sdc/shift/slow' $(VIEWS_BAD)/timing.txt
	grep -F 'FAIL liberty/func/fast' $(VIEWS_BAD)/timing.txt
	$(VIEWS_CHECK) --views $(VIEWS) --sdc-fast func=$(VIEWS_NAME)_func.sdc --only sdc,timing \
	  --work $(VIEWS_BAD)/fast --out $(VIEWS_BAD)/fast.txt >/dev/null; test $$? -eq 1
	grep -F 'FAIL sdc/func_fast/source: layout' $(VIEWS_BAD)/fast.txt
	grep -F 'FAIL sdc/func/fast: largest difference' $(VIEWS_BAD)/fast.txt
	sed -e 's/^# with the parasitics of $(MBE_VIEW_NAME)_slow\.spef$$/# with the parasitics of $(MBE_VIEW_NAME).spef/' \
	  $(VIEWS_NAME)_func.sdc >$(VIEWS_BAD_NAME)_func_nominal.sdc
	$(VIEWS_CHECK) --views $(VIEWS) --sdc func=$(VIEWS_BAD_NAME)_func_nominal.sdc --only sdc \
	  --work $(VIEWS_BAD)/sdc_spef --out $(VIEWS_BAD)/sdc_spef.txt >/dev/null; test $$? -eq 1
	grep -E 'FAIL sdc/func/source: layout .* slow, parasitics $(MBE_VIEW_NAME)\.spef$$' $(VIEWS_BAD)/sdc_spef.txt
	mkdir -p $(VIEWS_BAD)/views
	ln -s $(VIEWS_NAME).def $(VIEWS_NAME)_slow.spef $(VIEWS_BAD)/views/
	ln -s $(FLOW_RESULTS)/6_final.spef $(VIEWS_BAD)/views/$(MBE_VIEW_NAME).spef
	sed -e 's/^\(\*[0-9]*\) m_axis_tready$$/\1 m_axis_tready_spare/' $(VIEWS_NAME)_fast.spef \
	  >$(VIEWS_BAD)/views/$(MBE_VIEW_NAME)_fast.spef
	$(VIEWS_CHECK) --views $(VIEWS_BAD)/views --only spef \
	  --work $(VIEWS_BAD)/spef --out $(VIEWS_BAD)/spef.txt >/dev/null; test $$? -eq 1
	grep -F "FAIL spef/handoff: views hold ['$(MBE_VIEW_NAME).spef', '$(MBE_VIEW_NAME)_fast.spef', '$(MBE_VIEW_NAME)_slow.spef']" \
	  $(VIEWS_BAD)/spef.txt
	grep -F 'PASS spef/slow/source' $(VIEWS_BAD)/spef.txt
	grep -F 'PASS spef/slow/nets' $(VIEWS_BAD)/spef.txt
	grep -E 'FAIL spef/fast/nets: [0-9]+ layout nets, 1 loaded and 0 partly without parasitics \[.m_axis_tready.\]' \
	  $(VIEWS_BAD)/spef.txt
	$(VIEWS_CHECK) --views $(VIEWS) --fast-spef $(VIEWS_NAME)_slow.spef --only spef \
	  --work $(VIEWS_BAD)/spef_swap --out $(VIEWS_BAD)/spef_swap.txt >/dev/null; test $$? -eq 1
	grep -F 'PASS spef/handoff' $(VIEWS_BAD)/spef_swap.txt
	grep -F 'PASS spef/slow/source' $(VIEWS_BAD)/spef_swap.txt
	grep -E 'FAIL spef/fast/source: \S+/$(MBE_VIEW_NAME)_slow\.spef differs from, at line [0-9]+, \S+/fast_1p32V_m40C\.spef' \
	  $(VIEWS_BAD)/spef_swap.txt
	mkdir -p $(VIEWS_BAD)/nominal
	ln -s $(FLOW_RESULTS)/6_final.spef $(VIEWS_BAD)/nominal/$(MBE_VIEW_NAME)_slow.spef
	ln -s $(FLOW_RESULTS)/6_final.spef $(VIEWS_BAD)/nominal/$(MBE_VIEW_NAME)_fast.spef
	$(VIEWS_CHECK) --views $(VIEWS) --slow-spef $(VIEWS_BAD)/nominal/$(MBE_VIEW_NAME)_slow.spef \
	  --fast-spef $(VIEWS_BAD)/nominal/$(MBE_VIEW_NAME)_fast.spef --only spef,timing \
	  --work $(VIEWS_BAD)/nominal --out $(VIEWS_BAD)/nominal.txt >/dev/null; test $$? -eq 1
	grep -F 'FAIL spef/slow/source' $(VIEWS_BAD)/nominal.txt
	grep -F 'FAIL spef/fast/source' $(VIEWS_BAD)/nominal.txt
	grep -F 'FAIL liberty/func/slow' $(VIEWS_BAD)/nominal.txt
	grep -F 'FAIL liberty/func/fast' $(VIEWS_BAD)/nominal.txt
	awk '/^ *sg13g2_buf_2 / && !done {sub("sg13g2_buf_2", "sg13g2_buf_3"); done = 1} {print}' $(VIEWS_NAME).v \
	  >$(VIEWS_BAD_NAME)_cell.v
	$(VIEWS_CHECK) --views $(VIEWS) --netlist $(VIEWS_BAD_NAME)_cell.v --only netlist \
	  --work $(VIEWS_BAD)/netlist_cell --out $(VIEWS_BAD)/netlist_cell.txt >/dev/null; test $$? -eq 1
	grep -F 'FAIL netlist/link' $(VIEWS_BAD)/netlist_cell.txt
	grep -F 'sg13g2_buf_3 not found' $(VIEWS_BAD)/netlist_cell.txt
	sed -e 's/\bscan_en\b/scan_enable/g' $(VIEWS_NAME).v >$(VIEWS_BAD_NAME)_port.v
	$(VIEWS_CHECK) --views $(VIEWS) --netlist $(VIEWS_BAD_NAME)_port.v --only netlist \
	  --work $(VIEWS_BAD)/netlist_port --out $(VIEWS_BAD)/netlist_port.txt >/dev/null; test $$? -eq 1
	grep -F 'PASS netlist/link' $(VIEWS_BAD)/netlist_port.txt
	grep -F "FAIL netlist/ports: module mbe, 195 ports, missing ['scan_en'], not in the LEF view ['scan_enable']" \
	  $(VIEWS_BAD)/netlist_port.txt
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist"); cell.prune_subcells(); cell.clear_shapes(); \
	  layout.write(sys.argv[2])' \
	  $(VIEWS_NAME).gds $(VIEWS_BAD_NAME).gds
	$(VIEWS_CHECK) --views $(VIEWS) --gds $(VIEWS_BAD_NAME).gds --only gds \
	  --work $(VIEWS_BAD)/gds --out $(VIEWS_BAD)/gds.txt >/dev/null; test $$? -eq 1
	grep -F 'FAIL gds/RM_IHPSG13_1P_512x64_c2_bm_bist: 4 instances, layout missing or empty' $(VIEWS_BAD)/gds.txt
	@echo "views-check-bad: every planted fault reported"
