# Hand-off views and flat timing

# Each level is handed off in two states: frozen, from the finished layout in
# build/<level>, and eco, from the kit-update ECO's layout in build/<level>_eco.
# STATE is taken from the command line alone, so that a shell variable of
# that name cannot pick the state.
STATE := $(if $(filter command line,$(origin STATE)),$(STATE),frozen)
HANDOFF_STATES := frozen eco
HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/kit.tcl flow/kit_update.tcl flow/lib/common.tcl flow/lib/corners.tcl flow/stages/handoff.tcl

ifeq ($(filter $(STATE),$(HANDOFF_STATES)),)
$(error STATE=$(STATE) is not one of $(HANDOFF_STATES))
endif

# Extra environment of the layout sessions of a state: the eco state's views
# are extracted and timed with the updated kit
HANDOFF_ENV_frozen ?=
HANDOFF_ENV_eco ?= HANDOFF_KIT_UPDATE=1

# Name of this hand-off run and commit of the checkout, for the manifests.
# Each is found once, when a recipe first needs it; HANDOFF_RUN may be given.
HANDOFF_RUN ?= $(eval HANDOFF_RUN := handoff-$(shell date -u +%Y%m%dT%H%M%SZ))$(HANDOFF_RUN)
HANDOFF_COMMIT = $(eval HANDOFF_COMMIT := $(shell commit=$$(git rev-parse HEAD 2> /dev/null) || commit=none; \
  [ $$commit = none ] || git diff --quiet HEAD -- || commit=$$commit+uncommitted; echo $$commit))$(HANDOFF_COMMIT)

# Folders of a level and state: the hand-off and the layout it is taken from
handoff_dir = $(HANDOFF_ROOT)/$(1)/$(2)
handoff_source = $(BUILD)/$(1)$(if $(filter eco,$(2)),_eco)
handoff_views = $(addprefix $(call handoff_dir,$(1),$(2))/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff flat-timing

handoff: $(call handoff_dir,$(LEVEL),$(STATE))/manifest.txt
	@echo "handoff: $(LEVEL) $(STATE) in $(call handoff_dir,$(LEVEL),$(STATE))"

# Record where a view came from: view, sources. Each source's hash is the one
# taken when the stamp was written, so that a large database is read once.
define handoff_origin
	@test -s $(1) || { echo "handoff: FAIL $(1) was not written"; exit 1; }
	@view=$(1); for source in $(2); do \
	  hash=$$(awk -v file="$$source" '$$2 == file { print $$1 }' $(dir $(1))work/sources.sha256); \
	  [ -n "$$hash" ] || hash=$$(sha256sum < $$source | cut -d' ' -f1); \
	  echo "$$(basename $$view) $$(sha256sum < $$view | cut -d' ' -f1) $(HANDOFF_RUN) $(HANDOFF_COMMIT) $$source $$hash"; \
	done > $(dir $(1))work/$(notdir $(1)).origin
endef

# Run the hand-off script on a layout: level, state, view, Liberty (0 or 1), log
define handoff_run
	HANDOFF_VIEW=$(3) HANDOFF_LIBERTY=$(4) HANDOFF_OUT=$(call handoff_dir,$(1),$(2)) \
	  HANDOFF_DATABASE=$(call handoff_source,$(1),$(2))/7_final.odb LEVEL=$(1) \
	  SLICE_VIEWS=$(call handoff_dir,qhe_slice,$(2)) $(HANDOFF_ENV_$(2)) \
	  $(PNR_CMD) -log $(5) flow/stages/handoff.tcl > /dev/null || { grep -E '^(Error|\[ERROR)' $(5); exit 1; }
endef

# Rules of a level and state: level, state, views of the level below. The
# layout's own files are read in recipes only, never named as targets, so
# that no flow stage runs from here. A missing layout fails here, before any
# view is written.
define handoff_level
$(call handoff_dir,$(1),$(2))/work/handoff.inputs: $(3) FORCE
	@for file in $(addprefix $(call handoff_source,$(1),$(2))/7_final.,odb def v gds); do \
	  test -f $$$$file || { echo "handoff: FAIL $(1) $(2): no layout at $$$$file$(if $(filter eco,$(2)), (the kit-update ECO writes it))"; exit 1; }; \
	done
	@test ! $(call handoff_source,$(1),$(2))/7_final.gds -ot $(call handoff_source,$(1),$(2))/7_final.def \
	  || { echo "handoff: FAIL $(1) $(2): $(call handoff_source,$(1),$(2))/7_final.gds is older than its DEF"; exit 1; }
	@mkdir -p $(call handoff_dir,$(1),$(2))/work
	@sha256sum $(addprefix $(call handoff_source,$(1),$(2))/7_final.,odb v gds) $(foreach mode,$(HANDOFF_MODES),sdc/$(1).$(mode).sdc) $(3) \
	  > $(call handoff_dir,$(1),$(2))/work/sources.sha256
	$$(call stamp,$(call handoff_dir,$(1),$(2))/work/sources.sha256 flow/$(1)/setup.tcl $$(HANDOFF_SCRIPTS),$(1) $(2) $$(HANDOFF_CORNERS) $$(HANDOFF_ENV_$(2)))

# Copy the layout and netlist as they stand
$(call handoff_dir,$(1),$(2))/$(1).gds: $(call handoff_dir,$(1),$(2))/work/handoff.inputs
	cp $(call handoff_source,$(1),$(2))/7_final.gds $$@
	$$(call handoff_origin,$$@,$(call handoff_source,$(1),$(2))/7_final.gds)

$(call handoff_dir,$(1),$(2))/$(1).v: $(call handoff_dir,$(1),$(2))/work/handoff.inputs
	cp $(call handoff_source,$(1),$(2))/7_final.v $$@
	$$(call handoff_origin,$$@,$(call handoff_source,$(1),$(2))/7_final.v)

$(call handoff_dir,$(1),$(2))/$(1).%.sdc: sdc/$(1).%.sdc $(call handoff_dir,$(1),$(2))/work/handoff.inputs
	cp $$< $$@
	$$(call handoff_origin,$$@,$$<)

# Write the abstract
$(call handoff_dir,$(1),$(2))/$(1).lef: $(call handoff_dir,$(1),$(2))/work/handoff.inputs
	$$(call handoff_run,$(1),$(2),lef,0,$(call handoff_dir,$(1),$(2))/work/lef.log)
	$$(call handoff_origin,$$@,$(call handoff_source,$(1),$(2))/7_final.odb)

# Write each corner's parasitics and timing view in a session of its own,
# the timing view from the constraints without driving cells
$(call handoff_dir,$(1),$(2))/$(1)_%.lib $(call handoff_dir,$(1),$(2))/$(1)_%.spef: $(call handoff_dir,$(1),$(2))/work/handoff.inputs
	grep -v set_driving_cell $$(SDC_$(1)) > $(call handoff_dir,$(1),$(2))/work/views_$$*.sdc
	SDC_FILE=$(call handoff_dir,$(1),$(2))/work/views_$$*.sdc \
	  $$(call handoff_run,$(1),$(2),$$*,1,$(call handoff_dir,$(1),$(2))/work/$$*.log)
	$$(call handoff_origin,$(call handoff_dir,$(1),$(2))/$(1)_$$*.spef,$(call handoff_source,$(1),$(2))/7_final.odb)
	$$(call handoff_origin,$(call handoff_dir,$(1),$(2))/$(1)_$$*.lib,$(call handoff_source,$(1),$(2))/7_final.odb \
	  $$(SDC_$(1)) $$(filter %_$$*.lib,$(3)))

# List every view with its hash, and where and at which commit it was made
$(call handoff_dir,$(1),$(2))/manifest.txt: $(call handoff_views,$(1),$(2))
	cd $(call handoff_dir,$(1),$(2)) && sha256sum $$(notdir $$^) > $(1).sha256
	{ echo "# Hand-off views of $(1), $(2) state, written by make handoff"; \
	  echo "level $(1)"; \
	  echo "state $(2)"; \
	  echo "layout $(call handoff_source,$(1),$(2))/7_final.odb"; \
	  echo "settings $(or $(HANDOFF_ENV_$(2)),none)"; \
	  echo "written $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "# view sha256 run commit source source_sha256"; \
	  for view in $$(notdir $$^); do cat $(call handoff_dir,$(1),$(2))/work/$$$$view.origin || exit 1; done; \
	} > $$@.new
	mv $$@.new $$@
endef

# The top's timing views rest on the slice's of the same state
$(foreach state,$(HANDOFF_STATES), \
  $(eval $(call handoff_level,qhe_slice,$(state),)) \
  $(eval $(call handoff_level,qhe_engine,$(state), \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,qhe_slice,$(state))/qhe_slice_$(corner).lib))))

SLICE_HANDOFF := $(call handoff_dir,qhe_slice,$(STATE))
ENGINE_HANDOFF := $(call handoff_dir,qhe_engine,$(STATE))

# Flat timing: the top's netlist with each slice's netlist, the parasitics of
# both levels, and the top's constraints of each mode behind the built tree,
# all from the hand-off views of one state
FLAT_OUT ?= $(BUILD)/flat/$(STATE)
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
FLAT_VIEWS := $(foreach corner,$(FLAT_CORNERS),$(SLICE_HANDOFF)/qhe_slice_$(corner).lib)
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
	  FLAT_SLICE_LIB=$(SLICE_HANDOFF)/qhe_slice_$(2).lib \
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
