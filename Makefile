PYTHON ?= python3

.PHONY: all model sim

all: place

include tools/synth.mk tools/flow.mk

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

# the placed design against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< $(addprefix --lef ,$(FLOW_LEFS)) \
	  --floorplan $(FLOW_WORK)/floorplan/floorplan.txt

# the check must fail on a layout that breaks its targets, naming each fault
# planted in tests/cases/floorplan_bad (expected.txt)
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p build/flow
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/mbe.def \
	  --config tests/cases/floorplan_bad/config.mk $(addprefix --lef ,$(FLOW_LEFS)) \
	  >build/flow/check_floorplan_bad.txt; test $$? -eq 1
	while read -r item; do \
	  grep -qF "FAIL $$item:" build/flow/check_floorplan_bad.txt || { echo "not reported: $$item"; exit 1; }; \
	done <tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: every planted fault reported"

# continuous integration: the model and its cases, the bench with mutants and
# coverage, the four-state reset check, then the flow through placement with
# its checks, the placed netlist with its stitched chains proved equal to the
# RTL, and the early sign-off on the placed layout
.PHONY: ci ci-function
ci-function:
	cd model && $(PYTHON) test_model.py
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	signoff run signoff/mbe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) xcheck

ci: ci-function place check-floorplan check-floorplan-bad check-flow
	$(MAKE) eqcheck EQCHECK_NETLIST=$(FLOW_RESULTS)/3_place.v EQCHECK_SCAN=1 EQCHECK_DIR=$(FLOW_WORK)/eqcheck
	signoff run signoff/mbe.toml --early $(FLOW_RESULTS)/3_place.def

# the README's picture, reduced from the flow's picture of the layout
LAYOUT_PICTURE ?= $(FLOW_WORK)/place.png
.PHONY: layout-picture
layout-picture:
	convert $(LAYOUT_PICTURE) -resize 800x -colors 64 -strip doc/layout.png
