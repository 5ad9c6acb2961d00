# Hand-off views of both levels in both revisions, copied into one folder a
# revision and level, with a manifest of every file and the build that made
# it. The kit has one set of RC rules, so one extraction serves every
# corner; each corner still gets its SPEF under its own name.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff

# The ECO top's own views, one corner a session, on the ECO slice's views;
# the base top's come from the level's own rules, with its slices' views.
$(ECO)/stager/views/stager.views.sdc: $(ECO)/stager/stager.func.sdc
	mkdir -p $(@D)
	grep -v -e "^set_driving_cell" -e "^set_case_analysis" -e "^set_timing_derate" $< > $@

$(ECO)/stager/views/stager.lef: $(ECO)/stager/6_2_final.odb flow/stager/views.tcl
	mkdir -p $(@D)
	env FLOW_DIR=flow/stager DESIGN_TOP=stager IN_DB=$< VIEW=lef OUT_VIEW=$@ \
	  $(PNR_RUN) flow/stager/views.tcl > $(ECO)/stager/logs/view_lef.log 2>&1

$(ECO)/stager/views/stager_%.lib: $(ECO)/stager/6_2_final.odb $(ECO)/stager/views/stager.views.sdc flow/stager/views.tcl $(ECO_SLICE_VIEWS)
	env FLOW_DIR=flow/stager DESIGN_TOP=stager IN_DB=$< VIEW=$* OUT_VIEW=$@ \
	  SDC_FILE=$(ECO)/stager/views/stager.views.sdc \
	  VIEW_LIB_FILES="$(call corner_libs,$(view_corner_$*)) $(ECO)/stager/slice_views/stager_slice_$*.lib" \
	  $(PNR_RUN) flow/stager/views.tcl > $(ECO)/stager/logs/view_$*.log 2>&1

# $(1) revision, $(2) level, $(3) layout folder, $(4) GDS, $(5) views folder,
# $(6) constraints folder
define handoff_rules
$(HANDOFF)/$(1)/$(2)/.done: $(4) $(3)/6_2_final.odb $(5)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).lib) \
  $(6)/$(2).func.sdc $(6)/$(2).shift.sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(4) $$(@D)/$(2).gds
	cp $(5)/$(2).lef $$(@D)/$(2).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(5)/$(2)_$(corner).lib $$(@D)/$(2)_$(corner).lib &&) true
	cp $(3)/6_2_final.v $$(@D)/$(2).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/6_2_final.spef $$(@D)/$(2)_$(corner).spef &&) true
	cp $(6)/$(2).func.sdc $$(@D)/$(2).func.sdc
	cp $(6)/$(2).shift.sdc $$(@D)/$(2).shift.sdc
	touch $$@
endef

$(eval $(call handoff_rules,base,stager_slice,$(BUILD)/stager_slice,$(BUILD)/stager_slice/stager_slice.gds,$(BUILD)/stager_slice/views,constraints))
$(eval $(call handoff_rules,base,stager,$(BUILD)/stager,$(BUILD)/stager/stager_full.gds,$(BUILD)/stager/views,constraints))
$(eval $(call handoff_rules,eco,stager_slice,$(ECO)/stager_slice,$(ECO)/stager_slice/stager_slice.gds,$(ECO)/stager_slice/views,$(ECO)/stager_slice))
$(eval $(call handoff_rules,eco,stager,$(ECO)/stager,$(ECO)/stager/stager_full.gds,$(ECO)/stager/views,$(ECO)/stager))

HANDOFF_PARTS = $(foreach revision,base eco,$(foreach level,stager_slice stager,$(HANDOFF)/$(revision)/$(level)/.done))

handoff: $(HANDOFF_PARTS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --commit "$$(git describe --always --dirty)" | tee $(HANDOFF)/MANIFEST.txt

.PHONY: handoff

# the manifest must fail on a folder without the views
handoff-bad: scripts/handoff_manifest.py
	rm -rf $(BAD_DIR)/handoff_empty && mkdir -p $(BAD_DIR)/handoff_empty
	! python3 scripts/handoff_manifest.py --folder $(BAD_DIR)/handoff_empty --commit none > $(BAD_DIR)/handoff.rpt
	grep -c "^FAIL: missing or empty" $(BAD_DIR)/handoff.rpt

.PHONY: handoff-bad

# boundary timing of every timing view handed over, for the integration
# notes, and its failure on a file that holds no view
view-summary: $(HANDOFF_PARTS) scripts/view_summary.py
	python3 scripts/view_summary.py $(foreach revision,base eco,$(foreach level,stager_slice stager,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(revision)-$(level)-$(corner)=$(HANDOFF)/$(revision)/$(level)/$(level)_$(corner).lib))) | tee $(HANDOFF)/view_summary.txt

view-summary-bad: scripts/view_summary.py
	mkdir -p $(BAD_DIR)
	! python3 scripts/view_summary.py bad=tests/cases/hold_cells_over_share.def > $(BAD_DIR)/view_summary.rpt
	grep -c "^FAIL: .* no arc of kind" $(BAD_DIR)/view_summary.rpt

.PHONY: view-summary view-summary-bad
