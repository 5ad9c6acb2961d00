# checks of the routed design that sign-off leaves out, each with its report
# under $(PROJECT) and a bad case that must fail
PROJECT = $(BUILD)/project
TOP_FINAL = $(BUILD)/stager/$(lastword $(stager_FINISH))
SLICE_FINAL = $(BUILD)/stager_slice/$(lastword $(stager_slice_FINISH))
TOP_SYNTH = $(BUILD)/stager/1_synth.v
SLICE_SYNTH = $(BUILD)/stager_slice/1_synth.v
SLICE_LEF = $(STAGER_SLICE_LEF)
PROJECT_THREADS = 4

# The inputs are read as they stand and have no rules here, so that a check
# never starts the layout flow of either level.
TOP_LAYOUT = $(TOP_FINAL).v $(TOP_FINAL).spef
SLICE_LAYOUT = $(SLICE_FINAL).v $(SLICE_FINAL).spef

# flat timing, one mode and corner a session
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
FLAT_DIR = $(PROJECT)/flat
flat_libs_SS = $(LIB_FILES)
flat_libs_TT = $(TYPICAL_LIB_FILES)
flat_libs_FF = $(FAST_LIB_FILES)
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_sdc = $($(1)_$(if $(filter shift,$(2)),SHIFT_)SDC)

# $(1) report, $(2) design, $(3) mode and corner, $(4) netlists, $(5) the
# top's parasitics, $(6) block master and parasitics, $(7) extra constraints;
# the clock arrivals go beside the report
flat_session = env DESIGN_TOP=$(2) MODE=$(call flat_mode,$(3)) CORNER=$(call flat_corner,$(3)) \
	  CORNER_LIB_FILES="$(flat_libs_$(call flat_corner,$(3)))" NETLISTS="$(4)" TOP_SPEF=$(5) \
	  BLOCK_MASTER=$(word 1,$(6)) BLOCK_SPEF=$(word 2,$(6)) SDC_FILE=$(call flat_sdc,$(2),$(call flat_mode,$(3))) \
	  EXTRA_SDC_FILE=$(7) OUT_REPORT=$(1) OUT_ARRIVALS=$(basename $(1)).tsv \
	  $(PNR_RUN) flow/common/flat_timing.tcl > $(basename $(1)).log 2>&1

$(FLAT_DIR)/stager/%.rpt: $(TOP_LAYOUT) $(SLICE_LAYOUT) flow/common/flat_timing.tcl $(stager_SDC) $(stager_SHIFT_SDC)
	mkdir -p $(@D)
	$(call flat_session,$@,stager,$*,$(SLICE_FINAL).v $(TOP_FINAL).v,$(TOP_FINAL).spef,stager_slice $(SLICE_FINAL).spef,)

# the slice alone, for the paths inside it
$(FLAT_DIR)/stager_slice/%.rpt: $(SLICE_LAYOUT) flow/common/flat_timing.tcl $(stager_slice_SDC) $(stager_slice_SHIFT_SDC)
	mkdir -p $(@D)
	$(call flat_session,$@,stager_slice,$*,$(SLICE_FINAL).v,$(SLICE_FINAL).spef,,)

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS = $(addprefix $(FLAT_DIR)/stager/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
SLICE_ALONE_REPORTS = $(addprefix $(FLAT_DIR)/stager_slice/,$(addsuffix .rpt,$(FLAT_SESSIONS)))

# each summary is kept when it fails, so the report is written by a phony
# target rather than made as a file
flat-timing: $(FLAT_REPORTS) $(SLICE_ALONE_REPORTS)
	python3 scripts/flat_timing.py --judge $(FLAT_REPORTS) --reference $(SLICE_ALONE_REPORTS) | tee $(PROJECT)/flat_timing.rpt

# clock arrival at every register and SRAM of both levels, from the
# functional sessions
clock-skew: $(addprefix $(FLAT_DIR)/stager/func_,$(addsuffix .rpt,$(FLAT_CORNERS)))
	python3 scripts/clock_skew.py $(foreach macro,$(stager_slice_BLACK_BOXES),--macro $(macro)) \
	  $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_DIR)/stager/func_$(corner).tsv) | tee $(PROJECT)/clock_skew.rpt

# SLVT share of each level and overall, the slice counted once a copy
SLVT_LIMIT = 0.32

vt-share: $(TOP_FINAL).v $(SLICE_FINAL).v
	mkdir -p $(PROJECT)
	python3 flow/common/vt_count.py --limit $(SLVT_LIMIT) $(TOP_FINAL).v $(SLICE_FINAL).v | tee $(PROJECT)/vt_share.rpt

# floorplan targets of the top
FLOORPLAN_TOP_ARGS = --settings flow/stager/settings.tcl --slice-settings flow/stager_slice/settings.tcl \
  --slice-def $(SLICE_FINAL).def --synth $(TOP_SYNTH) --slice-synth $(SLICE_SYNTH) --lef $(LEF_FILES) $(SLICE_LEF)

check-floorplan-top: $(TOP_FINAL).def $(SLICE_FINAL).def
	mkdir -p $(PROJECT)
	python3 -B scripts/check_floorplan_top.py --def $(TOP_FINAL).def $(FLOORPLAN_TOP_ARGS) | tee $(PROJECT)/floorplan_top.rpt

# The top's DRC judges the slice's grid vias onto its SRAMs' supply pins
# without the SRAMs' own pins, which the slice's GDS leaves out: every such
# via's M4 must lie inside the SRAM's own pin of its net.
SRAM_SUPPLY_VIAS = python3 scripts/sram_supply_vias.py --tech $(LEF_DIR)/asap7_tech_1x_201209.lef \
  --sram-lef $(LEF_DIR)/fakeram_256x64.lef --sram fakeram_256x64 \
  --clearance $(call slice_setting,sram_signal_clearance) --reach $(call slice_setting,sram_track_reach)
slice_setting = $(shell sed -n 's/^set $(1) //p' flow/stager_slice/settings.tcl)

sram-supply-vias: $(SLICE_FINAL).odb scripts/sram_supply_vias.py
	mkdir -p $(PROJECT)
	$(SRAM_SUPPLY_VIAS) --def $(SLICE_FINAL).def | tee $(PROJECT)/sram_supply_vias.rpt

# hold cells of each level as a share of its standard-cell area, by path
# class; at most the ECO revision's 8 %
HOLD_CELLS = python3 scripts/hold_cells.py --max-share 0.08
hold-cells: $(SLICE_FINAL).odb $(TOP_FINAL).odb scripts/hold_cells.py
	mkdir -p $(PROJECT)
	$(HOLD_CELLS) --def $(SLICE_FINAL).def --lef $(LEF_FILES) | tee $(PROJECT)/hold_cells_stager_slice.rpt
	$(HOLD_CELLS) --def $(TOP_FINAL).def --lef $(LEF_FILES) $(SLICE_LEF) | tee $(PROJECT)/hold_cells_stager.rpt

project-checks: flat-timing clock-skew vt-share check-floorplan-top sram-supply-vias hold-cells

# bad cases: each must fail, and fail on the fault that it carries
BAD_DIR = $(PROJECT)/bad

flat-timing-bad: $(SLICE_LAYOUT) tests/cases/flat_timing_hold_uncertainty.sdc
	mkdir -p $(BAD_DIR)
	$(call flat_session,$(BAD_DIR)/hold_uncertainty.rpt,stager_slice,func_SS,$(SLICE_FINAL).v,$(SLICE_FINAL).spef,,tests/cases/flat_timing_hold_uncertainty.sdc)
	! python3 scripts/flat_timing.py --judge $(BAD_DIR)/hold_uncertainty.rpt > $(BAD_DIR)/flat_timing.rpt
	grep "^FAIL stager_slice func SS: hold" $(BAD_DIR)/flat_timing.rpt

clock-skew-bad: $(SLICE_LAYOUT) tests/cases/clock_skew_late_gate.sdc
	mkdir -p $(BAD_DIR)
	$(call flat_session,$(BAD_DIR)/late_gate.rpt,stager_slice,func_SS,$(SLICE_FINAL).v,$(SLICE_FINAL).spef,,tests/cases/clock_skew_late_gate.sdc)
	! python3 scripts/clock_skew.py $(foreach macro,$(stager_slice_BLACK_BOXES),--macro $(macro)) \
	  SS=$(BAD_DIR)/late_gate.tsv > $(BAD_DIR)/clock_skew.rpt
	grep "^FAIL SS clk: global skew" $(BAD_DIR)/clock_skew.rpt
	$(call flat_session,$(BAD_DIR)/late_port_register.rpt,stager_slice,func_SS,$(SLICE_FINAL).v,$(SLICE_FINAL).spef,,tests/cases/clock_skew_late_port_register.sdc)
	! python3 scripts/clock_skew.py $(foreach macro,$(stager_slice_BLACK_BOXES),--macro $(macro)) \
	  SS=$(BAD_DIR)/late_port_register.tsv > $(BAD_DIR)/clock_skew_port.rpt
	grep "^FAIL SS clk: 1 of [0-9]* port registers beyond 30 ps" $(BAD_DIR)/clock_skew_port.rpt

vt-share-bad: $(TOP_FINAL).v $(SLICE_FINAL).v tests/cases/vt_share_slice_slvt.sed
	mkdir -p $(BAD_DIR)
	sed -f tests/cases/vt_share_slice_slvt.sed $(SLICE_FINAL).v > $(BAD_DIR)/slice_slvt.v
	! python3 flow/common/vt_count.py --limit $(SLVT_LIMIT) $(TOP_FINAL).v $(BAD_DIR)/slice_slvt.v > $(BAD_DIR)/vt_share.rpt
	grep "^FAIL stager_slice: SLVT" $(BAD_DIR)/vt_share.rpt
	rm $(BAD_DIR)/slice_slvt.v

check-floorplan-top-bad: $(TOP_FINAL).def $(SLICE_FINAL).def tests/cases/check_floorplan_top_signal_m8.sed
	mkdir -p $(BAD_DIR)
	sed -f tests/cases/check_floorplan_top_signal_m8.sed $(TOP_FINAL).def > $(BAD_DIR)/signal_m8.def
	! cmp -s $(TOP_FINAL).def $(BAD_DIR)/signal_m8.def
	! python3 -B scripts/check_floorplan_top.py --def $(BAD_DIR)/signal_m8.def $(FLOORPLAN_TOP_ARGS) > $(BAD_DIR)/floorplan_top.rpt
	grep "^FAIL  routing layers" $(BAD_DIR)/floorplan_top.rpt
	rm $(BAD_DIR)/signal_m8.def

sram-supply-vias-bad: scripts/sram_supply_vias.py tests/cases/sram_supply_via_off_pin.def tests/cases/sram_supply_via_by_signal_pin.def
	mkdir -p $(BAD_DIR)
	! $(SRAM_SUPPLY_VIAS) --def tests/cases/sram_supply_via_off_pin.def > $(BAD_DIR)/sram_supply_vias.rpt
	grep "^FAIL sram supply vias: 2 supply vias over 1 SRAMs, 1 with" $(BAD_DIR)/sram_supply_vias.rpt
	! $(SRAM_SUPPLY_VIAS) --def tests/cases/sram_supply_via_by_signal_pin.def > $(BAD_DIR)/sram_supply_vias_signal.rpt
	grep "^FAIL sram supply vias: 2 supply vias over 1 SRAMs, 0 with .*, 1 within" $(BAD_DIR)/sram_supply_vias_signal.rpt

hold-cells-bad: scripts/hold_cells.py tests/cases/hold_cells_over_share.def
	mkdir -p $(BAD_DIR)
	! $(HOLD_CELLS) --def tests/cases/hold_cells_over_share.def --lef $(LEF_FILES) > $(BAD_DIR)/hold_cells.rpt
	grep "^FAIL: hold cells above the share" $(BAD_DIR)/hold_cells.rpt

project-checks-bad: flat-timing-bad clock-skew-bad vt-share-bad check-floorplan-top-bad sram-supply-vias-bad hold-cells-bad

$(FLAT_DIR)/%.rpt: THREADS = $(PROJECT_THREADS)
flat-timing-bad clock-skew-bad: THREADS = $(PROJECT_THREADS)

.PHONY: flat-timing clock-skew vt-share check-floorplan-top sram-supply-vias hold-cells project-checks
.PHONY: flat-timing-bad clock-skew-bad vt-share-bad check-floorplan-top-bad sram-supply-vias-bad hold-cells-bad project-checks-bad
