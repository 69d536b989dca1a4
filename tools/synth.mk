# synthesis and equivalence, included by the top Makefile

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equivalence
EQCHECK_DIR = $(EQUIV_DIR)

SYNTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_RTL = rtl/files.f $(shell sed -e 's,//.*,,; s,#.*,,' rtl/files.f)

.PHONY: synth eqcheck equivalence

synth: $(SYNTH_DIR)/mbe.v

$(SYNTH_DIR)/mbe.v: tools/synth.tcl constraints/mbe_func.sdc $(SYNTH_RTL)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) >$(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/reports/summary.txt

# The netlist under proof is the synthesized one unless EQUIV_NETLIST names
# a later one. EQUIV_SCAN=1 holds scan_en low and takes scan_out off both
# sides, for a netlist with stitched chains. The netlist must agree
# whatever an x of the reference holds; the findings that name x are printed.
EQUIV_NETLIST ?= $(SYNTH_DIR)/mbe.v
EQCHECK_NETLIST = $(EQUIV_NETLIST)
EQUIV_SCAN ?= 0
EQCHECK_SCAN = $(EQUIV_SCAN)

ifeq ($(EQCHECK_SCAN),1)
EQCHECK_REF_ARGS = --remove-port scan_out
EQCHECK_CONSTANTS = constants: {scan_en: 0}
else
EQCHECK_REF_ARGS =
EQCHECK_CONSTANTS =
endif

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_DIR)/mbe.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top mbe --names slang $(addprefix --lib ,$(SYNTH_LIBS)) $(EQCHECK_REF_ARGS) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v -f rtl/files.f \
	  >$(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
ifeq ($(EQCHECK_SCAN),1)
	python3 tools/eqcheck/drop_port.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
else
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
endif
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(EQCHECK_DIR)/in/ref.findings || true
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" \
	  -e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS)|" tools/eqcheck/mbe.yaml.in >$(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml >eqcheck.out 2>&1; \
	  status=$$?; tail -15 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# the project-level name of the proof
equivalence: eqcheck
