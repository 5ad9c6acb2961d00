SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVOURS = LVT SLVT
VT_TAGS = L SL

lib_set = $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# RVT is read only for the port driver that the constraints name, and the
# SRAM has its typical view at every corner
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(call lib_set,$(vt),$(1))) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/fakeram_256x64.lib
LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS) R,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x64.lef

# barred: weak cells that crowd the pins, DFFHQx4, which has no scan twin,
# and the scan flops, which come in after the floorplan
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDF* DFFL* DFFASR* DHL* DLL*

export PLATFORM_DIR LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES LEF_FILES DONT_USE_CELLS
export COMMON_DIR = flow/common

BUILD = build

# cores of a whole sign-off run, pinned so that runs repeat and so that the
# run fits the machine's 47 GB: the slice's whole run fitted at 8 (run
# slice-signoff-4); the top's at 8 went past 47 GB once mutants (15 GB), the
# RTL check (11 GB) and the spread of points (9 GB) ran beside the audit and
# LVS. At 4 (run stager-signoff-4) the top peaked at 47 GB and 45 GB of swap
# while the mutation check's two large proofs (26 GB each) ran, and its
# timing sessions ran one at a time with cores free, as the sign-off admits
# a session on the layout only while its estimate (22 times the database)
# fits beside its own process. With the top's database 2.5 times smaller
# (decap fill) several fit, but at 6 cores the two audit sessions (three
# hours each, one thread) still waited 20 minutes in, behind the gate-level
# model's compile (4 cores) and the mutation check's two proofs, which run
# at any core count. At 10 they start beside them; the proofs still set the
# peak. SIGNOFF_FLAGS may add --record
SIGNOFF_CORES = 8
STAGER_SIGNOFF_CORES = 10
SIGNOFF_FLAGS =
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")
STAMP = python3 flow/common/stamp.py
space := $(subst ,, )

# levels: each names its top, RTL, constraints by mode, scan ports and its
# floorplan and placement steps, whose scripts are flow/LEVEL/NAME.tcl
LEVELS = stager_slice

stager_slice_TOP = stager_slice
stager_slice_RTL = rtl/stager_params.sv rtl/sram_256x64.sv rtl/clock_gate.sv rtl/write_skid_queue.sv rtl/bank_arbiter.sv \
  rtl/transpose_array.sv rtl/output_stage.sv rtl/stager_slice.sv
stager_slice_SDC = constraints/stager_slice.func.sdc
stager_slice_SHIFT_SDC = constraints/stager_slice.shift.sdc
stager_slice_FLOORPLAN = 2_1_floorplan 2_2_scan_swap 2_3_macros 2_4_pins 2_5_taps 2_6_pdn
stager_slice_PLACE = 3_1_global_place 3_2_scan_stitch 3_3_place
stager_slice_CLOCK = 4_1_cts 4_2_repair
stager_slice_ROUTE = 5_1_global_route 5_2_detail_route 5_3_supply_vias
stager_slice_FINISH = 6_1_fill 6_2_final
stager_slice_CLOSURE_INPUTS = flow/stager_slice/closure_settings.tcl flow/stager_slice/corners.tcl
stager_slice_SCAN_ENABLE = scan_en
stager_slice_SCAN_OUTPUTS = scan_out
stager_slice_BLACK_BOXES = fakeram_256x64

# continuous integration; a level's make fragment may add its targets
CI_TARGETS = ci-slice

-include flow/stager/stager.mk
-include checks.mk
-include model/model.mk
include tests/tests.mk
-include project.mk
-include eco/eco.mk
-include handoff.mk

# a step's script is its name without the number: 2_3_macros runs macros.tcl;
# the fourth argument names further scripts that the steps source
step_script = flow/$(1)/$(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(2)))).tcl

define step_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(BUILD)/$(1)/$(3)
	@$(STAMP) $$@ $(call step_script,$(1),$(2)) $(wildcard flow/$(1)/settings.tcl) flow/common/open.tcl $(4) $$($(1)_SDC) $(BUILD)/$(1)/$(3) -- $$(LIB_FILES) $(if $(4),$$(FAST_LIB_FILES)) $$(LEF_FILES) $$(DONT_USE_CELLS)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$$($(1)_SDC) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) REPORT_DIR=$(BUILD)/$(1)/reports \
	  NETLIST=$(BUILD)/$(1)/1_synth.v $(if $(filter %.odb,$(3)),IN_DB=$(BUILD)/$(1)/$(3)) OUT_DB=$$@ \
	  OUT_DEF=$(BUILD)/$(1)/$(2).def OUT_NETLIST=$(BUILD)/$(1)/$(2).v \
	  $(PNR_RUN) $(call step_script,$(1),$(2)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

step_chain = $(if $(2),$(eval $(call step_rules,$(1),$(firstword $(2)),$(3),$(4)))$(call step_chain,$(1),$(wordlist 2,99,$(2)),$(firstword $(2)).odb,$(4)))

define level_rules
$(BUILD)/$(1)/logs $(BUILD)/$(1)/reports:
	mkdir -p $$@

# synthesis
$(BUILD)/$(1)/1_synth.sum: FORCE | $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$(STAMP) $$@ tools/synth.tcl $$($(1)_RTL) $$($(1)_SDC) -- $$($(1)_TOP) $$($(1)_RTL) $$(LIB_FILES) $$(DONT_USE_CELLS)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	env DESIGN_TOP=$$($(1)_TOP) SYNTH_DIR=$(BUILD)/$(1)/synth SDC_FILE=$$($(1)_SDC) RTL_FILES="$$($(1)_RTL)" \
	  $(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log
	cp $(BUILD)/$(1)/synth/synth.v $$@
	{ cat $(BUILD)/$(1)/synth/synth_results.txt; python3 flow/common/vt_count.py $$@; } > $(BUILD)/$(1)/reports/1_synth.rpt

synth-$(1): $(BUILD)/$(1)/1_synth.v
	@cat $(BUILD)/$(1)/reports/1_synth.rpt

# floorplan and placement, one checkpoint a step
$(call step_chain,$(1),$($(1)_FLOORPLAN),1_synth.v)
$(call step_chain,$(1),$($(1)_PLACE),$(lastword $($(1)_FLOORPLAN)).odb)

$(BUILD)/$(1)/reports/%.rpt: $(BUILD)/$(1)/%.odb
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$$($(1)_SDC) IN_DB=$$< STAGE=$$* OUT_REPORT=$$@ \
	  $(PNR_RUN) flow/common/report.tcl > $(BUILD)/$(1)/logs/report_$$*.log 2>&1

floorplan-$(1): $(BUILD)/$(1)/reports/$(lastword $($(1)_FLOORPLAN)).rpt
	@sed "/^$$$$/q" $$<

place-$(1): $(BUILD)/$(1)/reports/$(lastword $($(1)_PLACE)).rpt
	@sed "/^$$$$/q" $$<

# checks on the placed level: constraints in both modes, macros, supplies
checks-$(1): $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).odb
	for sdc in $$($(1)_SDC) $$($(1)_SHIFT_SDC); do \
	  env DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$$$$sdc IN_DB=$$< \
	    $(PNR_RUN) flow/common/checks.tcl 2>&1 | tee $(BUILD)/$(1)/logs/checks_$$$$(basename $$$$sdc .sdc).log || exit 1; \
	done

equiv-$(1): $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).odb
	env EQUIV_DIR=$(BUILD)/$(1)/equiv DESIGN_TOP=$$($(1)_TOP) RTL_FILES="$$($(1)_RTL)" \
	  NETLIST=$(BUILD)/$(1)/$(lastword $($(1)_PLACE)).v STAGES_DIR=$(BUILD)/$(1)/synth/stages \
	  SCAN_ENABLE=$$($(1)_SCAN_ENABLE) SCAN_OUTPUTS="$$($(1)_SCAN_OUTPUTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_CLOCKS="$$($(1)_CLOCKS)" \
	  $(EQUIV_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/equiv.log

early-$(1): $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).def

check-floorplan-$(1): $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).odb
	python3 scripts/check_floorplan.py --settings flow/$(1)/settings.tcl \
	  --def $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).def --lef $(LEF_FILES)

picture-$(1): $(BUILD)/$(1)/$(lastword $($(1)_PLACE)).odb
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/$(lastword $($(1)_PLACE)).def IMAGE=$(BUILD)/$(1)/$(1).png \
	  openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) place-$(1) checks-$(1) equiv-$(1) early-$(1) check-floorplan-$(1) picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# clock tree, routing and finish of a hardened level, then its GDS, its
# views for the level above and its sign-off
define closure_rules
$(call step_chain,$(1),$($(1)_CLOCK),$(lastword $($(1)_PLACE)).odb,$($(1)_CLOSURE_INPUTS))
$(call step_chain,$(1),$($(1)_ROUTE),$(lastword $($(1)_CLOCK)).odb,$($(1)_CLOSURE_INPUTS))
$(call step_chain,$(1),$($(1)_FINISH),$(lastword $($(1)_ROUTE)).odb,$($(1)_CLOSURE_INPUTS))

cts-$(1): $(BUILD)/$(1)/$(lastword $($(1)_CLOCK)).odb
	@grep -h $(PNR_CTS_SUMMARY) -e "^worst slack" -e "^tns" $(BUILD)/$(1)/logs/$(firstword $($(1)_CLOCK)).log $(BUILD)/$(1)/logs/$(lastword $($(1)_CLOCK)).log

route-$(1): $(BUILD)/$(1)/$(lastword $($(1)_ROUTE)).odb
	@grep -h $(PNR_ROUTE_SUMMARY) -e "^worst slack" -e "^tns" $(BUILD)/$(1)/logs/$(firstword $($(1)_ROUTE)).log
	@grep -h -e "Number of violations" $(BUILD)/$(1)/logs/$(lastword $($(1)_ROUTE)).log | tail -1

final-$(1): $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb
	@sed -n 1p $(BUILD)/$(1)/reports/$(lastword $($(1)_FINISH)).rpt

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb flow/common/merge_gds.py
	$(GDS_MERGE) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).def \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --black-box $($(1)_BLACK_BOXES) --out $$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log

gds-$(1): $(BUILD)/$(1)/$(1).gds

# views are written one corner a session, from constraints without the
# port drivers, the case analysis of the mode or the derates
$(BUILD)/$(1)/views/$(1).views.sdc: $($(1)_SDC)
	mkdir -p $$(@D)
	grep -v -e "^set_driving_cell" -e "^set_case_analysis" -e "^set_timing_derate" $$< > $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb flow/$(1)/views.tcl
	mkdir -p $$(@D)
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$($(1)_TOP) IN_DB=$$< VIEW=lef OUT_VIEW=$$@ \
	  $(PNR_RUN) flow/$(1)/views.tcl > $(BUILD)/$(1)/logs/view_lef.log 2>&1

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb $(BUILD)/$(1)/views/$(1).views.sdc flow/$(1)/views.tcl
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$($(1)_TOP) IN_DB=$$< VIEW=$$* OUT_VIEW=$$@ \
	  SDC_FILE=$(BUILD)/$(1)/views/$(1).views.sdc VIEW_LIB_FILES="$$(call corner_libs,$$(view_corner_$$*)) $$($(1)_VIEW_LIBS_$$*)" \
	  $(PNR_RUN) flow/$(1)/views.tcl > $(BUILD)/$(1)/logs/view_$$*.log 2>&1

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/$(lastword $($(1)_FINISH)).def IMAGE=$$@ \
	  openroad -exit -no_splash flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1

# the documents take a small copy of the routed picture
doc/$(1).png: $(BUILD)/$(1)/$(1)_routed.png
	convert $$< -resize $(or $($(1)_PICTURE_WIDTH),480)x -colors 96 $$@

picture-routed-$(1): doc/$(1).png

# hold slack at FF and data-net transition at SS of the routed level, against
# the limits of the ECO revision
$(BUILD)/$(1)/reports/histograms_%.rpt: $(BUILD)/$(1)/$(lastword $($(1)_FINISH)).odb flow/$(1)/histograms.tcl
	env FLOW_DIR=flow/$(1) IN_DB=$$< SPEF=$(BUILD)/$(1)/$(lastword $($(1)_FINISH)).spef SDC_FILE=$($(1)_SDC) \
	  CORNER=$$* CORNER_LIB_FILES="$$(call corner_libs,$$(view_corner_$$*))" OUT_REPORT=$$@ \
	  $(PNR_RUN) flow/$(1)/histograms.tcl > $(BUILD)/$(1)/logs/histograms_$$*.log 2>&1

histograms-$(1): $(BUILD)/$(1)/reports/histograms_ff.rpt $(BUILD)/$(1)/reports/histograms_ss.rpt
	@cat $$^

signoff-$(1): $(BUILD)/$(1)/$(1).gds views-$(1)
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1) views-$(1) picture-routed-$(1) histograms-$(1) signoff-$(1)
endef

view_corner_ss = SS
view_corner_tt = TT
view_corner_ff = FF
GDS_FILES = $(foreach tag,$(VT_TAGS) R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_MERGE = $(PYTHON_EXE) flow/common/merge_gds.py

$(foreach level,$(LEVELS),$(if $($(level)_ROUTE),$(eval $(call closure_rules,$(level)))))

# the top level's flow plugs in through flow/stager/stager.mk
ifeq ($(filter stager,$(LEVELS)),)
synth-stager floorplan-stager place-stager checks-stager equiv-stager early-stager:
	@echo "the flow of the top level is not in place yet (flow/stager/stager.mk)"; exit 1
endif

# the bad case must fail the floorplan check
check-floorplan-bad: $(BUILD)/stager_slice/3_3_place.odb
	sed -f tests/cases/check_floorplan_rotated_bank.sed $(BUILD)/stager_slice/3_3_place.def > $(BUILD)/stager_slice/bad_case.def
	! python3 scripts/check_floorplan.py --settings flow/stager_slice/settings.tcl \
	  --def $(BUILD)/stager_slice/bad_case.def --lef $(LEF_FILES)

# the slice through placement, held to its checks
ci-slice: place-stager_slice checks-stager_slice check-floorplan-stager_slice check-floorplan-bad equiv-stager_slice early-stager_slice

ci: $(CI_TARGETS)

slice: place-stager_slice picture-stager_slice

# the slice to GDS, its views and a whole sign-off run
slice-signoff: signoff-stager_slice picture-routed-stager_slice

# every level from the RTL to GDS and its whole sign-off, one level at a
# time (each top target runs its slice's whole sign-off first), then the
# project's own checks of the routed design; then the ECO revision of each
# level on the routed base, its whole sign-off, its equivalence with the
# RTL and the project's checks of the ECO
signoff:
	$(MAKE) stager-signoff
	$(MAKE) project-checks scan-shift-stager_slice scan-shift-stager histograms-stager_slice histograms-stager
	$(MAKE) signoff-eco-stager
	$(MAKE) equiv-eco-stager_slice equiv-eco-stager eco-checks

.PHONY: FORCE ci ci-slice slice slice-signoff check-floorplan-bad signoff
FORCE:
