# scan shift through every chain of the routed slice
SCAN_NETLIST = $(BUILD)/stager_slice/6_2_final.v
SCAN_DIR = $(BUILD)/stager_slice/scan
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
SCAN_MODELS = $(SCAN_DIR)/cells.v tb/models/fakeram_256x64.sv
SCAN_BENCH = tests/scan/scan_dut_stager_slice.sv tests/scan/scan_shift_tb.sv

$(SCAN_NETLIST):
	$(MAKE) final-stager_slice

# the kit models RVT cells only, so the copy takes every cell under its LVT
# and SLVT names. Flop outputs get 20 ps, so that a flop late on the clock
# tree cannot take its neighbour's new value in the same zero-delay step.
$(SCAN_DIR)/cells.v: $(CELL_MODELS)
	mkdir -p $(@D)
	for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (\(QN\?\), /buf #0.02 (\1, /' $(CELL_MODELS); \
	done > $@

# lengths and inversions as traced through the routed netlist
$(SCAN_DIR)/scan_chains.svh: $(SCAN_NETLIST) tests/scan/scan_chains.py
	mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --include $@ | tee $(SCAN_DIR)/chains.txt

scan-shift-stager_slice: $(SCAN_DIR)/cells.v $(SCAN_DIR)/scan_chains.svh
	env SCAN_RUN_DIR=$(SCAN_DIR)/routed SCAN_INCLUDE_DIR=$(SCAN_DIR) \
	  SCAN_FILES="$(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH)" $(SCAN_SHIFT_RUN)

# the bad case, a copy of the netlist with one chain cut, must fail against
# the chains of the routed netlist
$(SCAN_DIR)/cut_chain.v: $(SCAN_NETLIST) tests/cases/scan_shift_cut_chain.sed
	mkdir -p $(@D)
	sed -f tests/cases/scan_shift_cut_chain.sed $(SCAN_NETLIST) > $@
	! cmp -s $(SCAN_NETLIST) $@

scan-shift-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cut_chain.v
	! env SCAN_RUN_DIR=$(SCAN_DIR)/cut_chain SCAN_INCLUDE_DIR=$(SCAN_DIR) \
	  SCAN_FILES="$(SCAN_MODELS) $(SCAN_DIR)/cut_chain.v $(SCAN_BENCH)" $(SCAN_SHIFT_RUN)
	grep -q "^BENCH FAIL" $(SCAN_DIR)/cut_chain/sim.log

# scan shift through every chain of the routed top, with the routed slice in
# each u_slice and the slices' chains traced in the slice's own netlist
TOP_SCAN_NETLIST = $(BUILD)/stager/6_2_final.v
TOP_SCAN_DIR = $(BUILD)/stager/scan
TOP_SCAN_CHAINS = 54
TOP_SCAN_FILES = $(SCAN_MODELS) $(SCAN_NETLIST)
TOP_SCAN_BENCH = tests/scan/scan_dut_stager.sv tests/scan/scan_shift_tb.sv

$(TOP_SCAN_NETLIST):
	$(MAKE) final-stager

$(TOP_SCAN_DIR)/scan_chains.svh: $(TOP_SCAN_NETLIST) $(SCAN_NETLIST) tests/scan/scan_chains.py
	mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_CHAINS) \
	  --block stager_slice:$(SCAN_NETLIST):6 --include $@ | tee $(TOP_SCAN_DIR)/chains.txt

scan-shift-stager: $(SCAN_DIR)/cells.v $(TOP_SCAN_DIR)/scan_chains.svh
	env SCAN_RUN_DIR=$(TOP_SCAN_DIR)/routed SCAN_INCLUDE_DIR=$(TOP_SCAN_DIR) \
	  SCAN_FILES="$(TOP_SCAN_FILES) $(TOP_SCAN_NETLIST) $(TOP_SCAN_BENCH)" $(SCAN_SHIFT_RUN)

# the bad case, a copy of the top's netlist with one of its own chains cut,
# must fail against the chains of the routed netlist
$(TOP_SCAN_DIR)/cut_chain.v: $(TOP_SCAN_NETLIST) tests/cases/scan_shift_stager_cut_chain.sed
	mkdir -p $(@D)
	sed -f tests/cases/scan_shift_stager_cut_chain.sed $(TOP_SCAN_NETLIST) > $@
	! cmp -s $(TOP_SCAN_NETLIST) $@

scan-shift-stager-bad: $(SCAN_DIR)/cells.v $(TOP_SCAN_DIR)/scan_chains.svh $(TOP_SCAN_DIR)/cut_chain.v
	! env SCAN_RUN_DIR=$(TOP_SCAN_DIR)/cut_chain SCAN_INCLUDE_DIR=$(TOP_SCAN_DIR) \
	  SCAN_FILES="$(TOP_SCAN_FILES) $(TOP_SCAN_DIR)/cut_chain.v $(TOP_SCAN_BENCH)" $(SCAN_SHIFT_RUN)
	grep -q "^BENCH FAIL" $(TOP_SCAN_DIR)/cut_chain/sim.log

# four-state runs of the top level from unknown registers
FOUR_STATE_DIR = $(BUILD)/four_state
FOUR_STATE_RUNS = core_reset:1 reg_reset:2
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
DESIGN_RTL = $(call design_list,["files"])
FOUR_STATE_BENCH = $(wildcard $(call design_list,["bench"]["files"])) tests/four_state/four_state_tb.sv

# the testbench stops after ten failures by default, which would end the
# run before the monitor has seen it whole
four_state_runs = (for run in $(foreach run,$(FOUR_STATE_RUNS),'+test=$(subst :, +seed=,$(run))'); do \
	  env FOUR_STATE_RUN_DIR=$(1) FOUR_STATE_FILES="$(2)" $(FOUR_STATE_RUN) $$run +failures=1000000 || exit 1; \
	done)

four-state-stager:
	$(call four_state_runs,$(FOUR_STATE_DIR)/rtl,$(DESIGN_RTL) $(FOUR_STATE_BENCH))

# the bad case, the RTL without the reset of credit_return, must fail
four-state-bad:
	rm -rf $(FOUR_STATE_DIR)/no_credit_reset && mkdir -p $(FOUR_STATE_DIR)/no_credit_reset
	cp --parents $(DESIGN_RTL) $(FOUR_STATE_DIR)/no_credit_reset
	patch -p1 -d $(FOUR_STATE_DIR)/no_credit_reset < tests/cases/four_state_credit_return_reset.patch
	! $(call four_state_runs,$(FOUR_STATE_DIR)/no_credit_reset,$(addprefix $(FOUR_STATE_DIR)/no_credit_reset/,$(DESIGN_RTL)) $(FOUR_STATE_BENCH))
	grep -q "^FOUR STATE FAIL" $(FOUR_STATE_DIR)/no_credit_reset/*.log

.PHONY: scan-shift-stager_slice scan-shift-bad scan-shift-stager scan-shift-stager-bad four-state-stager four-state-bad
CI_TARGETS += four-state-stager four-state-bad
