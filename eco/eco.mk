# ECO revision: hold uncertainty 10 ps and transition 100 ps, as a stage on
# each level's routed base database. The base constraints are patched into a
# copy; fill, the final step, GDS and views run the base scripts on the ECO
# database.
ECO = $(BUILD)/eco

# $(1) level, $(2) further settings of its sessions, $(3) further inputs
define eco_rules
$(ECO)/$(1)/logs $(ECO)/$(1)/reports:
	mkdir -p $$@

$(ECO)/$(1)/%.sdc: constraints/%.sdc eco/%.sdc.patch | $(ECO)/$(1)/logs
	patch --quiet -o - constraints/$$*.sdc eco/$$*.sdc.patch > $$@

$(ECO)/$(1)/5_4_eco.sum: FORCE $(BUILD)/$(1)/$(lastword $($(1)_ROUTE)).odb $(ECO)/$(1)/$(1).func.sdc $(3) | $(ECO)/$(1)/logs $(ECO)/$(1)/reports
	@$(STAMP) $$@ eco/eco.tcl eco/settings.tcl flow/$(1)/settings.tcl $($(1)_CLOSURE_INPUTS) $(ECO)/$(1)/$(1).func.sdc \
	  $(BUILD)/$(1)/$(lastword $($(1)_ROUTE)).odb $(3) -- $$(LIB_FILES) $$(FAST_LIB_FILES) $$(DONT_USE_CELLS)

$(ECO)/$(1)/5_4_eco.odb: $(ECO)/$(1)/5_4_eco.sum
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$(ECO)/$(1)/$(1).func.sdc REPORT_DIR=$(ECO)/$(1)/reports \
	  IN_DB=$(BUILD)/$(1)/$(lastword $($(1)_ROUTE)).odb OUT_DB=$$@ OUT_DEF=$(ECO)/$(1)/5_4_eco.def $(2) \
	  $(PNR_RUN) eco/eco.tcl 2>&1 | tee $(ECO)/$(1)/logs/5_4_eco.log

# The router's extraction read the far pins of the top's long buffered nets
# up to 18 ps faster than sign-off's extractor, so a last round sizes the
# drivers of the nets that the open extractor puts over the limit.
$(ECO)/$(1)/5_4_eco.spef: $(ECO)/$(1)/5_4_eco.odb flow/common/rc_spef.tcl
	env LEF_FILES="$(LEF_FILES) $(filter %.lef,$(3))" IN_DEF=$(ECO)/$(1)/5_4_eco.def OUT_SPEF=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/rc_spef.tcl > $(ECO)/$(1)/logs/5_4_eco_spef.log 2>&1

$(ECO)/$(1)/5_5_slew.sum: FORCE $(ECO)/$(1)/5_4_eco.odb $(ECO)/$(1)/5_4_eco.spef
	@$(STAMP) $$@ eco/eco.tcl eco/settings.tcl flow/$(1)/settings.tcl $($(1)_CLOSURE_INPUTS) $(ECO)/$(1)/$(1).func.sdc \
	  $(ECO)/$(1)/5_4_eco.odb $(ECO)/$(1)/5_4_eco.spef -- $$(LIB_FILES) $$(FAST_LIB_FILES) $$(DONT_USE_CELLS)

$(ECO)/$(1)/5_5_slew.odb: $(ECO)/$(1)/5_5_slew.sum
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$(ECO)/$(1)/$(1).func.sdc REPORT_DIR=$(ECO)/$(1)/reports \
	  IN_DB=$(ECO)/$(1)/5_4_eco.odb SLEW_SPEF=$(ECO)/$(1)/5_4_eco.spef OUT_DB=$$@ $(2) \
	  $(PNR_RUN) eco/eco.tcl 2>&1 | tee $(ECO)/$(1)/logs/5_5_slew.log

$(ECO)/$(1)/6_1_fill.odb: $(ECO)/$(1)/5_5_slew.odb flow/$(1)/fill.tcl
	env FLOW_DIR=flow/$(1) IN_DB=$$< OUT_DB=$$@ $(2) \
	  $(PNR_RUN) flow/$(1)/fill.tcl 2>&1 | tee $(ECO)/$(1)/logs/6_1_fill.log

$(ECO)/$(1)/6_2_final.odb: $(ECO)/$(1)/6_1_fill.odb flow/$(1)/final.tcl $(ECO)/$(1)/$(1).func.sdc
	env FLOW_DIR=flow/$(1) DESIGN_TOP=$$($(1)_TOP) SDC_FILE=$(ECO)/$(1)/$(1).func.sdc REPORT_DIR=$(ECO)/$(1)/reports \
	  IN_DB=$$< OUT_DB=$$@ OUT_DEF=$(ECO)/$(1)/6_2_final.def OUT_NETLIST=$(ECO)/$(1)/6_2_final.v $(2) \
	  $(PNR_RUN) flow/$(1)/final.tcl 2>&1 | tee $(ECO)/$(1)/logs/6_2_final.log

eco-$(1): $(ECO)/$(1)/6_2_final.odb $(ECO)/$(1)/$(1).shift.sdc
	@grep -h "^eco " $(ECO)/$(1)/logs/5_4_eco.log $(ECO)/$(1)/logs/5_5_slew.log
	@sed -n 1p $(ECO)/$(1)/reports/6_2_final.rpt

.PHONY: eco-$(1)
endef

$(eval $(call eco_rules,stager_slice))

$(ECO)/stager_slice/stager_slice.gds: $(ECO)/stager_slice/6_2_final.odb flow/common/merge_gds.py
	$(GDS_MERGE) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO)/stager_slice/6_2_final.def \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) --black-box $(stager_slice_BLACK_BOXES) --out $@ 2>&1 | tee $(ECO)/stager_slice/logs/gds.log

# The ECO slice's views for the ECO top, one corner a session as in the
# base, from the base revision's view constraints. Their transition limit
# sets the pins' limits in the views, and at 100 ps the clock pin's came out
# at 82 ps, under the 90 ps that the frozen tree of the top gives it; the
# ECO top's own constraints hold its data nets to 100 ps.
$(ECO)/stager_slice/views/stager_slice.views.sdc: $(BUILD)/stager_slice/views/stager_slice.views.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO)/stager_slice/views/stager_slice.lef: $(ECO)/stager_slice/6_2_final.odb flow/stager_slice/views.tcl
	mkdir -p $(@D)
	env FLOW_DIR=flow/stager_slice DESIGN_TOP=stager_slice IN_DB=$< VIEW=lef OUT_VIEW=$@ \
	  $(PNR_RUN) flow/stager_slice/views.tcl > $(ECO)/stager_slice/logs/view_lef.log 2>&1

$(ECO)/stager_slice/views/stager_slice_%.lib: $(ECO)/stager_slice/6_2_final.odb $(ECO)/stager_slice/views/stager_slice.views.sdc flow/stager_slice/views.tcl
	env FLOW_DIR=flow/stager_slice DESIGN_TOP=stager_slice IN_DB=$< VIEW=$* OUT_VIEW=$@ \
	  SDC_FILE=$(ECO)/stager_slice/views/stager_slice.views.sdc VIEW_LIB_FILES="$(call corner_libs,$(view_corner_$*))" \
	  $(PNR_RUN) flow/stager_slice/views.tcl > $(ECO)/stager_slice/logs/view_$*.log 2>&1

views-eco-stager_slice: $(ECO)/stager_slice/views/stager_slice.lef $(foreach corner,ss tt ff,$(ECO)/stager_slice/views/stager_slice_$(corner).lib)
gds-eco-stager_slice: $(ECO)/stager_slice/stager_slice.gds

.PHONY: views-eco-stager_slice gds-eco-stager_slice

# the ECO top on the ECO slice's views, drawn as the base top takes them
ECO_SLICE_VIEWS = $(addprefix $(ECO)/stager/slice_views/,stager_slice.lef stager_slice_ss.lib stager_slice_tt.lib stager_slice_ff.lib)
ECO_SLICE_LEF = $(ECO)/stager/slice_views/stager_slice.lef

$(ECO_SLICE_LEF): $(ECO)/stager_slice/views/stager_slice.lef scripts/abstract_pins.py
	mkdir -p $(@D)
	python3 scripts/abstract_pins.py --abstract $< --exact $(ECO)/stager_slice/views/stager_slice_exact.lef \
	  --macro stager_slice --layer M5 --reach 5 --out $@

$(ECO)/stager/slice_views/%.lib: $(ECO)/stager_slice/views/%.lib
	mkdir -p $(@D)
	cp $< $@

ECO_TOP_SETTINGS = LIB_FILES="$(LIB_FILES) $(ECO)/stager/slice_views/stager_slice_ss.lib" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(ECO)/stager/slice_views/stager_slice_ff.lib"
$(eval $(call eco_rules,stager,$(ECO_TOP_SETTINGS),$(ECO_SLICE_VIEWS)))

$(ECO)/stager/stager_full.gds: $(ECO)/stager/6_2_final.odb $(ECO)/stager_slice/stager_slice.gds flow/common/merge_gds.py
	$(GDS_MERGE) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO)/stager/6_2_final.def \
	  --lef $(LEF_FILES) $(ECO_SLICE_LEF) --gds $(GDS_FILES) $(ECO)/stager_slice/stager_slice.gds \
	  --black-box fakeram_256x64 --out $@ 2>&1 | tee $(ECO)/stager/logs/gds_full.log

gds-eco-stager: $(ECO)/stager/stager_full.gds

.PHONY: gds-eco-stager

# sign-off of each ECO level, its configuration written from the base one
signoff/stager_slice_eco.toml: signoff/stager_slice.toml scripts/eco_config.py
	python3 scripts/eco_config.py --base $< --level stager_slice --instances 37728 --shift-clocks clk --out $@

signoff/stager_eco.toml: signoff/stager.toml scripts/eco_config.py
	python3 scripts/eco_config.py --base $< --level stager --instances 54093 --shift-clocks clk reg_clk --out $@

# the frozen check starts from the base level's final DEF, which the ECO,
# built on the routed database ahead of fill, does not need
signoff-eco-stager_slice: signoff/stager_slice_eco.toml gds-eco-stager_slice $(ECO)/stager_slice/stager_slice.shift.sdc $(BUILD)/stager_slice/6_2_final.odb
	signoff run signoff/stager_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the ECO top after the ECO slice's whole run in the same build, whose
# report the top's check of its levels and its power read. The base top
# under it takes the routed slice's views, which must exist before make
# chooses them over the stand-in.
signoff-eco-stager:
	$(MAKE) views-stager_slice
	$(MAKE) signoff-eco-stager_slice
	$(MAKE) signoff-eco-stager-run

signoff-eco-stager-run: signoff/stager_eco.toml gds-eco-stager $(ECO)/stager/stager.shift.sdc $(BUILD)/stager/6_2_final.odb
	signoff run signoff/stager_eco.toml -j $(STAGER_SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-eco-stager_slice signoff-eco-stager signoff-eco-stager-run

# the project's checks of the ECO revision: cells added and resized, hold
# cells, and flat timing and clock arrival across both levels at the ECO's
# hold uncertainty
ECO_PROJECT = $(PROJECT)/eco
ECO_CHANGES = python3 scripts/eco_changes.py --max-share 0.03

eco-changes: $(ECO)/stager_slice/6_2_final.odb $(ECO)/stager/6_2_final.odb $(SLICE_FINAL).odb $(TOP_FINAL).odb scripts/eco_changes.py
	mkdir -p $(ECO_PROJECT)
	$(ECO_CHANGES) --base $(SLICE_FINAL).def --eco $(ECO)/stager_slice/6_2_final.def --lef $(LEF_FILES) | tee $(ECO_PROJECT)/changes_stager_slice.rpt
	$(ECO_CHANGES) --base $(TOP_FINAL).def --eco $(ECO)/stager/6_2_final.def --lef $(LEF_FILES) $(ECO_SLICE_LEF) | tee $(ECO_PROJECT)/changes_stager.rpt

eco-changes-bad: scripts/eco_changes.py tests/cases/hold_cells_over_share.def tests/cases/eco_changes_moved_cell.sed
	mkdir -p $(BAD_DIR)
	sed -f tests/cases/eco_changes_moved_cell.sed tests/cases/hold_cells_over_share.def > $(BAD_DIR)/eco_moved_cell.def
	! $(ECO_CHANGES) --base tests/cases/hold_cells_over_share.def --eco $(BAD_DIR)/eco_moved_cell.def --lef $(LEF_FILES) > $(BAD_DIR)/eco_changes.rpt
	grep "^FAIL: base cells removed or moved" $(BAD_DIR)/eco_changes.rpt

eco-hold-cells: $(ECO)/stager_slice/6_2_final.odb $(ECO)/stager/6_2_final.odb scripts/hold_cells.py
	mkdir -p $(ECO_PROJECT)
	$(HOLD_CELLS) --def $(ECO)/stager_slice/6_2_final.def --lef $(LEF_FILES) | tee $(ECO_PROJECT)/hold_cells_stager_slice.rpt
	$(HOLD_CELLS) --def $(ECO)/stager/6_2_final.def --lef $(LEF_FILES) $(ECO_SLICE_LEF) | tee $(ECO_PROJECT)/hold_cells_stager.rpt

ECO_FLAT_DIR = $(ECO_PROJECT)/flat
ECO_TOP_LAYOUT = $(ECO)/stager/6_2_final.v $(ECO)/stager/6_2_final.spef
ECO_SLICE_LAYOUT = $(ECO)/stager_slice/6_2_final.v $(ECO)/stager_slice/6_2_final.spef
ECO_SDCS = $(foreach level,stager stager_slice,$(foreach mode,func shift,$(ECO)/$(level)/$(level).$(mode).sdc))

$(ECO_FLAT_DIR)/%.rpt: stager_SDC = $(ECO)/stager/stager.func.sdc
$(ECO_FLAT_DIR)/%.rpt: stager_SHIFT_SDC = $(ECO)/stager/stager.shift.sdc
$(ECO_FLAT_DIR)/%.rpt: stager_slice_SDC = $(ECO)/stager_slice/stager_slice.func.sdc
$(ECO_FLAT_DIR)/%.rpt: stager_slice_SHIFT_SDC = $(ECO)/stager_slice/stager_slice.shift.sdc
$(ECO_FLAT_DIR)/%.rpt: THREADS = $(PROJECT_THREADS)

$(ECO_FLAT_DIR)/stager/%.rpt: $(ECO_TOP_LAYOUT) $(ECO_SLICE_LAYOUT) flow/common/flat_timing.tcl $(ECO_SDCS)
	mkdir -p $(@D)
	$(call flat_session,$@,stager,$*,$(ECO)/stager_slice/6_2_final.v $(ECO)/stager/6_2_final.v,$(ECO)/stager/6_2_final.spef,stager_slice $(ECO)/stager_slice/6_2_final.spef,)

$(ECO_FLAT_DIR)/stager_slice/%.rpt: $(ECO_SLICE_LAYOUT) flow/common/flat_timing.tcl $(ECO_SDCS)
	mkdir -p $(@D)
	$(call flat_session,$@,stager_slice,$*,$(ECO)/stager_slice/6_2_final.v,$(ECO)/stager_slice/6_2_final.spef,,)

ECO_FLAT_REPORTS = $(addprefix $(ECO_FLAT_DIR)/stager/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
ECO_SLICE_ALONE_REPORTS = $(addprefix $(ECO_FLAT_DIR)/stager_slice/,$(addsuffix .rpt,$(FLAT_SESSIONS)))

eco-flat-timing: $(ECO_FLAT_REPORTS) $(ECO_SLICE_ALONE_REPORTS)
	python3 scripts/flat_timing.py --judge $(ECO_FLAT_REPORTS) --reference $(ECO_SLICE_ALONE_REPORTS) | tee $(ECO_PROJECT)/flat_timing.rpt

eco-clock-skew: $(addprefix $(ECO_FLAT_DIR)/stager/func_,$(addsuffix .rpt,$(FLAT_CORNERS)))
	python3 scripts/clock_skew.py $(foreach macro,$(stager_slice_BLACK_BOXES),--macro $(macro)) \
	  $(foreach corner,$(FLAT_CORNERS),$(corner)=$(ECO_FLAT_DIR)/stager/func_$(corner).tsv) | tee $(ECO_PROJECT)/clock_skew.rpt

eco-checks: eco-changes eco-hold-cells eco-flat-timing eco-clock-skew
eco-checks-bad: eco-changes-bad

.PHONY: eco-changes eco-changes-bad eco-hold-cells eco-flat-timing eco-clock-skew eco-checks eco-checks-bad

# each ECO netlist against the unchanged RTL, one level at a time as the
# levels were synthesized: the slice whole, then the top with the slice as
# the cell of the ECO slice's Liberty view on both sides, so that the top's
# synthesis stages guide its proof. Read flat (both netlists in one), the
# top's proof had no guide and ended undecided.
eco_equiv_netlist_stager_slice = $(ECO)/stager_slice/6_2_final.v
eco_equiv_netlist_stager = $(ECO)/stager/6_2_final.v
# (the view is added in the recipe alone: a target's own variable would
# reach the layout steps of its prerequisites too)
eco_equiv_libs_stager = $(ECO)/stager/slice_views/stager_slice_ss.lib

define eco_equiv_rules
equiv-eco-$(1): $(ECO)/$(1)/6_2_final.odb $(eco_equiv_netlist_$(1)) $(eco_equiv_libs_$(1))
	env LIB_FILES="$(LIB_FILES) $(eco_equiv_libs_$(1))" EQUIV_DIR=$(ECO)/$(1)/equiv DESIGN_TOP=$($(1)_TOP) RTL_FILES="$($(1)_RTL)" \
	  NETLIST=$(eco_equiv_netlist_$(1)) STAGES_DIR=$(BUILD)/$(1)/synth/stages \
	  SCAN_ENABLE=$($(1)_SCAN_ENABLE) SCAN_OUTPUTS="$($(1)_SCAN_OUTPUTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_CLOCKS="$($(1)_CLOCKS)" \
	  $(EQUIV_RUN) 2>&1 | tee $(ECO)/$(1)/logs/equiv.log

.PHONY: equiv-eco-$(1)
endef
$(foreach level,stager_slice stager,$(eval $(call eco_equiv_rules,$(level))))
