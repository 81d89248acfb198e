# Hand-off views and flat timing

HANDOFF_OUT ?= $(BUILD)/$(LEVEL)/handoff
FLAT_OUT ?= $(BUILD)/qhe_engine/flat
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# Hand-off folder of a level; HANDOFF_OUT may name $(LEVEL)
handoff_dir = $(foreach LEVEL,$(1),$(HANDOFF_OUT))
handoff_files = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_SCRIPTS := flow/kit.tcl flow/lib/common.tcl flow/lib/corners.tcl flow/stages/handoff.tcl

# Run the hand-off script on a level's finished layout: level, view, Liberty (0 or 1), log
define handoff_run
	HANDOFF_VIEW=$(2) HANDOFF_LIBERTY=$(3) HANDOFF_OUT=$(call handoff_dir,$(1)) BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) \
	  $(PNR_CMD) -log $(4) flow/stages/handoff.tcl > /dev/null || { grep -E '^(Error|\[ERROR)' $(4); exit 1; }
endef

.PHONY: handoff flat-timing

handoff: $(call handoff_dir,$(LEVEL))/$(LEVEL).sha256
	@echo "handoff: $(LEVEL) in $(call handoff_dir,$(LEVEL))"

# Rules of both levels: the stamp of the finished layout, and the layout,
# netlist and constraints as they stand. The build's own files are read in
# recipes only, never named as targets, so that no flow stage runs from here.
define handoff_level
$(2)/$(1)_handoff.inputs: $(3) FORCE
	$$(call stamp,$$(BUILD)/$(1)/7_final.odb $$(BUILD)/$(1)/7_final.gds $$(BUILD)/$(1)/7_final.v \
	  $$(foreach mode,$$(HANDOFF_MODES),sdc/$(1).$$(mode).sdc) flow/$(1)/setup.tcl $$(HANDOFF_SCRIPTS) $(3),$(1) $$(HANDOFF_CORNERS))

# The GDS comes from the flow's own rule, which streams it again whenever the
# final DEF or the GDS of the level below changes in content
$(2)/$(1).gds: $(2)/$(1)_handoff.inputs
	$$(MAKE) --no-print-directory LEVEL=$(1) gds
	cp $$(BUILD)/$(1)/7_final.gds $$@

$(2)/$(1).v: $(2)/$(1)_handoff.inputs
	cp $$(BUILD)/$(1)/7_final.v $$@

$(2)/$(1).%.sdc: sdc/$(1).%.sdc $(2)/$(1)_handoff.inputs
	cp $$< $$@

$(2)/$(1).sha256: $$(call handoff_files,$(1))
	cd $(2) && sha256sum $$(notdir $$^) > $(1).sha256
endef

SLICE_HANDOFF := $(call handoff_dir,qhe_slice)
ENGINE_HANDOFF := $(call handoff_dir,qhe_engine)
$(eval $(call handoff_level,qhe_slice,$(SLICE_HANDOFF),$(VIEW_FILES)))
$(eval $(call handoff_level,qhe_engine,$(ENGINE_HANDOFF),$(VIEW_FILES)))

# The slice's abstract and timing views come from its views rules, and only
# its parasitics from here
define slice_view_copy
	@test "$(VIEW_STAGE)" = 7_final || { echo "handoff: the slice's views are from $(VIEW_STAGE), not 7_final"; exit 1; }
	cp $< $@
endef

$(SLICE_HANDOFF)/qhe_slice.lef: $(SLICE_VIEWS)/qhe_slice.lef $(SLICE_HANDOFF)/qhe_slice_handoff.inputs
	$(slice_view_copy)

$(SLICE_HANDOFF)/qhe_slice_%.lib: $(SLICE_VIEWS)/qhe_slice_%.lib $(SLICE_HANDOFF)/qhe_slice_handoff.inputs
	$(slice_view_copy)

$(SLICE_HANDOFF)/qhe_slice_%.spef: $(SLICE_HANDOFF)/qhe_slice_handoff.inputs
	$(call handoff_run,qhe_slice,$*,0,$(SLICE_HANDOFF)/qhe_slice_$*.log)

# The top's abstract, and its parasitics and timing view of each corner, the
# view written from the constraints without driving cells
$(ENGINE_HANDOFF)/qhe_engine.lef: $(ENGINE_HANDOFF)/qhe_engine_handoff.inputs
	$(call handoff_run,qhe_engine,lef,0,$(ENGINE_HANDOFF)/qhe_engine_lef.log)

$(ENGINE_HANDOFF)/qhe_engine_%.lib $(ENGINE_HANDOFF)/qhe_engine_%.spef: $(ENGINE_HANDOFF)/qhe_engine_handoff.inputs
	grep -v set_driving_cell $(SDC_qhe_engine) > $(ENGINE_HANDOFF)/qhe_engine_views_$*.sdc
	SDC_FILE=$(ENGINE_HANDOFF)/qhe_engine_views_$*.sdc $(call handoff_run,qhe_engine,$*,1,$(ENGINE_HANDOFF)/qhe_engine_$*.log)

# Flat timing: the top's netlist with each slice's netlist, the parasitics of
# both levels, and the top's constraints of each mode behind the built tree
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= sdc/qhe_engine.func.sdc
FLAT_SDC_shift ?= sdc/qhe_engine.shift.sdc
FLAT_TOP_SPEF ?= $(ENGINE_HANDOFF)/qhe_engine_CORNER.spef
FLAT_SLICE_SPEF ?= $(SLICE_HANDOFF)/qhe_slice_CORNER.spef
# Also time the top on the slice's timing views, for comparison
FLAT_COMPARE ?= 1

flat_spef = $(subst CORNER,$(2),$(FLAT_$(1)_SPEF))
FLAT_NETLISTS := $(ENGINE_HANDOFF)/qhe_engine.v $(SLICE_HANDOFF)/qhe_slice.v
FLAT_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,TOP,$(corner)) $(call flat_spef,SLICE,$(corner)))
FLAT_VIEWS := $(foreach corner,$(FLAT_CORNERS),$(SLICE_VIEWS)/qhe_slice_$(corner).lib)
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(FLAT_OUT)/$(mode)_$(corner).txt $(if $(filter 1,$(FLAT_COMPARE)),$(FLAT_OUT)/$(mode)_$(corner)_views.txt)))

$(FLAT_OUT)/flat.inputs: $(FLAT_NETLISTS) $(FLAT_SPEFS) $(FLAT_VIEWS) FORCE
	$(call stamp,$(FLAT_NETLISTS) $(FLAT_SPEFS) $(FLAT_VIEWS) $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode))) \
	  flow/kit.tcl flow/lib/common.tcl flow/stages/flat_timing.tcl,$(FLAT_MODES) $(FLAT_CORNERS) $(FLAT_COMPARE))

# A session that stops leaves no report, which the summary fails
define flat_session
$(FLAT_OUT)/$(1)_$(2)$(if $(filter views,$(3)),_views).txt: $(FLAT_OUT)/flat.inputs
	@echo "flat: $(1) $(2) $(3)"
	FLAT_STEP=$(3) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_REPORT=$$@ \
	  FLAT_TOP_NETLIST=$(ENGINE_HANDOFF)/qhe_engine.v FLAT_SLICE_NETLIST=$(SLICE_HANDOFF)/qhe_slice.v \
	  FLAT_TOP_SPEF=$(call flat_spef,TOP,$(2)) FLAT_SLICE_SPEF=$(call flat_spef,SLICE,$(2)) \
	  FLAT_SLICE_LIB=$(SLICE_VIEWS)/qhe_slice_$(2).lib \
	  $$(PNR_CMD) -log $$(basename $$@).log flow/stages/flat_timing.tcl > /dev/null \
	  || echo "flat: $(1) $(2) $(3) stopped, see $$(basename $$@).log"
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach step,flat views, \
  $(eval $(call flat_session,$(mode),$(corner),$(step))))))

$(FLAT_OUT)/flat.txt: $(FLAT_REPORTS)
	@rm -f $@
	-FLAT_STEP=summary FLAT_OUT=$(FLAT_OUT) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_COMPARE=$(FLAT_COMPARE) \
	  $(PNR_CMD) -log $(FLAT_OUT)/flat.log flow/stages/flat_timing.tcl > /dev/null

flat-timing: $(FLAT_OUT)/flat.txt
	@if [ -f $< ]; then grep '^flat: ' $<; else echo "flat: FAIL no summary, see $(FLAT_OUT)/flat.log"; exit 1; fi
	@grep -qx 'flat: PASS' $<
