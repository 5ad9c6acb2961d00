LEVELS += stager

stager_TOP = stager
stager_RTL = rtl/stager_params.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/age_matrix.sv \
  rtl/chunk_scoreboard.sv rtl/descriptor_queue.sv rtl/issue_sequencer.sv rtl/issue_control.sv \
  rtl/column_stage.sv rtl/core_registers.sv rtl/credit_return.sv rtl/reg_ring_node.sv rtl/ring_ingress.sv \
  rtl/west_port.sv $(filter-out rtl/stager_params.sv,$(stager_slice_RTL)) rtl/stager.sv
stager_SDC = constraints/stager.func.sdc
stager_SHIFT_SDC = constraints/stager.shift.sdc
stager_FLOORPLAN = 2_1_floorplan 2_2_scan_swap 2_3_pins 2_4_regions 2_5_pdn
stager_PLACE = 3_1_global_place 3_2_scan_stitch 3_3_place
stager_CLOCK = 4_1_cts 4_2_balance 4_3_repair 4_4_shift_hold
stager_ROUTE = 5_1_global_route 5_2_detail_route 5_3_eco
stager_FINISH = 6_1_fill 6_2_final
stager_CLOSURE_INPUTS = flow/stager/closure_settings.tcl flow/stager/corners.tcl constraints/stager.shift.sdc
stager_SCAN_ENABLE = scan_en
stager_SCAN_OUTPUTS = scan_out
stager_CLOCKS = clk reg_clk

# slice views: the partition's own once it has written them, else a stand-in
# of the planned size and pins; the top and its sign-off read them from one
# folder, so that both use the same
STAGER_SLICE_SOURCE = $(if $(wildcard $(BUILD)/stager_slice/views/stager_slice.lef),$(BUILD)/stager_slice/views,$(BUILD)/stager/stand_in)
STAGER_SLICE_VIEWS = $(addprefix $(BUILD)/stager/slice_views/,stager_slice.lef stager_slice_ss.lib stager_slice_tt.lib stager_slice_ff.lib)
STAGER_SLICE_LEF = $(BUILD)/stager/slice_views/stager_slice.lef
STAGER_SLICE_LIB = $(BUILD)/stager/slice_views/stager_slice_ss.lib

$(addprefix $(BUILD)/stager/stand_in/,$(notdir $(STAGER_SLICE_VIEWS))) &: flow/stager/stand_in.tcl
	tclsh flow/stager/stand_in.tcl $(BUILD)/stager/stand_in

# copied only when they differ, so that a fresh partition build does not start
# the top again, and the partition's own rules never run from here
$(BUILD)/stager/slice_views/%: FORCE $(if $(findstring stand_in,$(STAGER_SLICE_SOURCE)),$(STAGER_SLICE_SOURCE)/%)
	mkdir -p $(@D)
	cmp -s $(STAGER_SLICE_SOURCE)/$* $@ || cp $(STAGER_SLICE_SOURCE)/$* $@

# The partition's abstract covers each pin edge with one M5 obstruction, pins
# included, which the top's wires into the pins then break. Those bands, and
# 5 um beyond them, are drawn again from the partition's exact shapes, and the
# wires that run on from the pins join them, so that no corner of an
# obstruction stands in the end-of-line keep-out at a pin's inner end.
STAGER_SLICE_EXACT_LEF = $(wildcard $(STAGER_SLICE_SOURCE)/stager_slice_exact.lef)
$(BUILD)/stager/slice_views/stager_slice.lef: FORCE scripts/abstract_pins.py $(if $(findstring stand_in,$(STAGER_SLICE_SOURCE)),$(STAGER_SLICE_SOURCE)/stager_slice.lef)
	mkdir -p $(@D)
	$(if $(STAGER_SLICE_EXACT_LEF),python3 scripts/abstract_pins.py --abstract $(STAGER_SLICE_SOURCE)/stager_slice.lef \
	  --exact $(STAGER_SLICE_EXACT_LEF) --macro stager_slice --layer M5 --reach 5 --out $@.new,cp $(STAGER_SLICE_SOURCE)/stager_slice.lef $@.new)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

STAGER_TARGETS = $(BUILD)/stager/% synth-stager floorplan-stager place-stager checks-stager equiv-stager \
  early-stager check-floorplan-stager picture-stager picture-stager-strip long-paths-stager \
  cts-stager route-stager final-stager picture-routed-stager doc/stager.png doc/stager_centre.png
$(STAGER_TARGETS): LIB_FILES := $(LIB_FILES) $(STAGER_SLICE_LIB)
$(STAGER_TARGETS): FAST_LIB_FILES := $(FAST_LIB_FILES) $(BUILD)/stager/slice_views/stager_slice_ff.lib
$(STAGER_TARGETS): LEF_FILES := $(LEF_FILES) $(STAGER_SLICE_LEF)

$(BUILD)/stager/1_synth.v: $(STAGER_SLICE_VIEWS)
$(BUILD)/stager/2_1_floorplan.odb: $(STAGER_SLICE_VIEWS)

# the placed top with its supplies hidden, and the strip alone
picture-stager-strip: $(BUILD)/stager/$(lastword $(stager_PLACE)).odb
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/stager/$(lastword $(stager_PLACE)).def \
	  IMAGE=$(BUILD)/stager/stager_placed.png IMAGE_STRIP=$(BUILD)/stager/stager_strip.png \
	  openroad -exit -no_splash flow/stager/picture.tcl > $(BUILD)/stager/logs/picture_strip.log 2>&1

# paths that cross the strip, by family
$(BUILD)/stager/reports/long_paths.rpt: $(BUILD)/stager/$(lastword $(stager_PLACE)).odb flow/stager/long_paths.tcl
	env FLOW_DIR=flow/stager DESIGN_TOP=stager SDC_FILE=$(stager_SDC) IN_DB=$< OUT_REPORT=$@ \
	  $(PNR_RUN) flow/stager/long_paths.tcl > $(BUILD)/stager/logs/long_paths.log 2>&1

long-paths-stager: $(BUILD)/stager/reports/long_paths.rpt
	@cat $<

stager: place-stager picture-stager picture-stager-strip long-paths-stager

# GDS with the slice's own layout under its instances, or the slice as a
# black box while the partition has none; the generic rule reads neither
# the slice's LEF nor its GDS. The slice's GDS is no prerequisite, so that
# the partition's own rules never run from here: remake this file after the
# partition writes a new one.
STAGER_SLICE_GDS = $(wildcard $(BUILD)/stager_slice/stager_slice.gds)
$(BUILD)/stager/stager_full.gds: $(BUILD)/stager/$(lastword $(stager_FINISH)).odb flow/common/merge_gds.py
	$(GDS_MERGE) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/stager/$(lastword $(stager_FINISH)).def \
	  --lef $(LEF_FILES) --gds $(GDS_FILES) $(STAGER_SLICE_GDS) \
	  --black-box fakeram_256x64 $(if $(STAGER_SLICE_GDS),,stager_slice) --out $@ 2>&1 | tee $(BUILD)/stager/logs/gds_full.log

gds-stager-full: $(BUILD)/stager/stager_full.gds

# the top's own views time the slices by theirs
stager_VIEW_LIBS_ss = $(BUILD)/stager/slice_views/stager_slice_ss.lib
stager_VIEW_LIBS_tt = $(BUILD)/stager/slice_views/stager_slice_tt.lib
stager_VIEW_LIBS_ff = $(BUILD)/stager/slice_views/stager_slice_ff.lib

# the routed top's picture at a width where the slices and the strip read,
# and its strip's centre
stager_PICTURE_WIDTH = 1200

doc/stager_centre.png: $(BUILD)/stager/$(lastword $(stager_FINISH)).odb flow/stager/picture_centre.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/stager/$(lastword $(stager_FINISH)).def IMAGE=$(BUILD)/stager/stager_centre.png \
	  openroad -exit -no_splash flow/stager/picture_centre.tcl > $(BUILD)/stager/logs/picture_centre.log 2>&1
	convert $(BUILD)/stager/stager_centre.png -resize 1200x -colors 128 $@

picture-routed-stager: doc/stager_centre.png

# the routed top to GDS, its picture and a whole sign-off run. The top is
# signed off after the slice's own whole run in the same build: the top's
# check of its levels reads that run's report (same GDS and RTL), and its
# power and IR drop take each slice copy's power from it. slice-signoff
# makes the slice's GDS and views first, in a make of their own, since the
# top's rules choose the slice's views (or the stand-in) when make reads
# them.
stager-signoff:
	$(MAKE) slice-signoff
	$(MAKE) stager-signoff-run

stager-signoff-run: gds-stager-full picture-routed-stager
	@test -f $(BUILD)/stager_slice/views/stager_slice.lef || { echo "the top needs the routed slice's views"; exit 1; }
	signoff run signoff/stager.toml -j $(STAGER_SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# continuous integration: the top through placement and its early sign-off
ci-stager: place-stager early-stager
CI_TARGETS += ci-stager

.PHONY: stager ci-stager picture-stager-strip long-paths-stager gds-stager-full stager-signoff stager-signoff-run

# bump sites for sign-off's drop analysis, from the top's grid
power-sources-stager: $(BUILD)/stager/$(lastword $(stager_FLOORPLAN)).odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/stager/$(lastword $(stager_FLOORPLAN)).def \
	  --config signoff/stager.toml --pitch 50 --pad 16 --step 2
	git diff --exit-code signoff/stager.toml

.PHONY: power-sources-stager
