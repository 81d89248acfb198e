# Late kit update and its ECO on the frozen layouts

KIT_UPDATE_DIR ?= $(BUILD)/kit_update
export KIT_UPDATE_DIR
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt setRC.tcl rcx_patterns.rules)
KIT_UPDATE_SOURCES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(KIT_LIBS)/*_SLVT_[SFT][SFT]_nldm_*)

.PHONY: kit-update kit-test kit-dry-run kit-eco kit-eco-check kit-eco-test

# Derived kit: banned cells, layer RC and extraction rules, checked against
# the installed kit
$(KIT_UPDATE_DIR)/kit.inputs: FORCE
	$(call stamp,scripts/kit_update.py $(KIT_UPDATE_SOURCES),$(PLATFORM_DIR))

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_DIR)/kit.inputs
	python3 scripts/kit_update.py derive --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

kit-update: $(KIT_UPDATE_FILES)
	python3 scripts/kit_update.py check --platform $(PLATFORM_DIR) --kit $(KIT_UPDATE_DIR)

kit-test:
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_TEST_DIR=$(BUILD)/kit_test bash tests/kit/kit_faults.sh

# ECO of a level: the frozen routed layout, before fill, is extracted and
# timed with the updated kit, banned cells are swapped and setup repaired at
# the slow corner, hold at the fast one, each on the extraction of the layout
# before. The ECO then fills the rows as the frozen final stage does.
ECO_DIR = $(BUILD)/$(LEVEL)_eco
FROZEN_DIR ?= $(BUILD)/$(LEVEL)
FROZEN_DB ?= $(FROZEN_DIR)/$(ROUTED_STAGE).odb
FROZEN_DEF ?= $(FROZEN_DIR)/$(ROUTED_STAGE).def
SLICE_ECO_VIEWS := $(BUILD)/qhe_slice_eco/views
SLICE_ECO_VIEW_FILES := $(SLICE_ECO_VIEWS)/qhe_slice.lef $(foreach corner,slow fast typical,$(SLICE_ECO_VIEWS)/qhe_slice_$(corner).lib)
KIT_ECO_VIEWS_qhe_engine := $(SLICE_ECO_VIEW_FILES)
KIT_ECO_SCRIPTS := flow/kit.tcl flow/kit_update.tcl $(wildcard flow/lib/*.tcl flow/$(LEVEL)/*.tcl) flow/stages/kit_eco.tcl $(ROUTER_HOOKS)

# Margins of the repairs, in ps
KIT_ECO_SETUP_MARGIN ?= 5
KIT_ECO_HOLD_MARGIN ?= 8
export KIT_ECO_SETUP_MARGIN KIT_ECO_HOLD_MARGIN

# Run one step of the ECO: step, input database, name of its outputs, log
# name, and the slice views to read
define kit_eco_run
	KIT_ECO_STEP=$(1) KIT_ECO_INPUT=$(2) KIT_ECO_NAME=$(3) KIT_ECO_DIR=$(ECO_DIR) SLICE_VIEWS=$(5) \
	  $(PNR_CMD) -log $(ECO_DIR)/$(4).log flow/stages/kit_eco.tcl > /dev/null \
	  || { grep -E '^(Error|\[ERROR|flow: .*FAIL)' $(ECO_DIR)/$(4).log; exit 1; }
endef

$(ECO_DIR)/frozen.inputs: $(KIT_UPDATE_FILES) FORCE
	$(call stamp,$(FROZEN_DB) $(KIT_UPDATE_FILES) $(SDC) $(KIT_ECO_SCRIPTS) $(LEVEL_VIEWS_$(LEVEL)),$(LAYOUT_THREADS))

# Dry run: banned instances and timing of the frozen layout on the updated kit
$(ECO_DIR)/frozen.spef: $(ECO_DIR)/frozen.inputs
	@echo "make: extraction of the frozen $(LEVEL) with the updated kit"
	$(call kit_eco_run,extract,$(FROZEN_DB),frozen,frozen_extract,$(SLICE_VIEWS))

$(ECO_DIR)/frozen_%.txt: $(ECO_DIR)/frozen.spef
	KIT_ECO_CORNER=$* $(call kit_eco_run,time,$(FROZEN_DB),frozen,frozen_$*,$(SLICE_VIEWS))

kit-dry-run: $(ECO_DIR)/frozen_slow.txt $(ECO_DIR)/frozen_fast.txt
	@for corner in slow fast; do sed "s/^/kit-dry-run: $(LEVEL) $$corner /" $(ECO_DIR)/frozen_$$corner.txt; done

# Swaps and repairs, each routed
$(ECO_DIR)/kit_eco.inputs: $(ECO_DIR)/frozen.spef $(KIT_ECO_VIEWS_$(LEVEL)) FORCE
	$(call stamp,$(ECO_DIR)/frozen.spef $(FROZEN_DB) $(KIT_UPDATE_FILES) $(SDC) $(KIT_ECO_SCRIPTS) $(KIT_ECO_VIEWS_$(LEVEL)),$(LAYOUT_THREADS) $(KIT_ECO_SETUP_MARGIN) $(KIT_ECO_HOLD_MARGIN))

$(ECO_DIR)/1_setup.odb: $(ECO_DIR)/kit_eco.inputs
	@echo "make: kit ECO of $(LEVEL): swaps and setup"
	$(call kit_eco_run,setup,$(FROZEN_DB),frozen,1_setup,$(SLICE_ECO_VIEWS))

$(ECO_DIR)/2_hold.odb: $(ECO_DIR)/1_setup.odb
	@echo "make: kit ECO of $(LEVEL): hold"
	$(call kit_eco_run,extract,$<,1_setup,1_setup_extract,$(SLICE_ECO_VIEWS))
	$(call kit_eco_run,hold,$<,1_setup,2_hold,$(SLICE_ECO_VIEWS))

$(ECO_DIR)/7_final.odb: $(ECO_DIR)/2_hold.odb
	@echo "make: kit ECO of $(LEVEL): fill and final layout"
	$(call kit_eco_run,final,$<,7_final,7_final,$(SLICE_ECO_VIEWS))

$(ECO_DIR)/7_final.def $(ECO_DIR)/7_final.v $(ECO_DIR)/7_final_slow.spef: $(ECO_DIR)/7_final.odb

$(ECO_DIR)/7_final_slow.txt $(ECO_DIR)/7_final_fast.txt: $(ECO_DIR)/7_final_%.txt: $(ECO_DIR)/7_final.odb
	KIT_ECO_CORNER=$* $(call kit_eco_run,time,$<,7_final,7_final_time_$*,$(SLICE_ECO_VIEWS))

# Slice views from the ECO layout, one session a corner, from the
# constraints without driving cells
$(SLICE_ECO_VIEWS)/qhe_slice.lef: $(BUILD)/qhe_slice_eco/7_final.odb
	$(MAKE) --no-print-directory LEVEL=qhe_slice kit-eco-lef

$(SLICE_ECO_VIEWS)/qhe_slice_%.lib: $(BUILD)/qhe_slice_eco/7_final.odb
	$(MAKE) --no-print-directory LEVEL=qhe_slice KIT_VIEW=$* kit-eco-lib

.PHONY: kit-eco-lef kit-eco-lib
kit-eco-lef:
	$(call kit_eco_run,lef,$(ECO_DIR)/7_final.odb,7_final,views_lef,$(SLICE_VIEWS))

kit-eco-lib:
	@mkdir -p $(ECO_DIR)/views
	grep -v set_driving_cell $(SDC_qhe_slice) > $(ECO_DIR)/views/views_$(KIT_VIEW).sdc
	KIT_ECO_CORNER=$(KIT_VIEW) SDC_FILE=$(ECO_DIR)/views/views_$(KIT_VIEW).sdc \
	  $(call kit_eco_run,view,$(ECO_DIR)/7_final.odb,7_final,views_$(KIT_VIEW),$(SLICE_VIEWS))

# GDS of the ECO layout, streamed as the frozen one; the top takes the
# slice's ECO layout. The GDS names the database too, since the DEF is
# written by the database's rule without a recipe of its own, and a rebuilt
# database once left the GDS of the earlier layout in place.
KIT_ECO_LEFS_qhe_engine := $(SLICE_ECO_VIEWS)/qhe_slice.lef
KIT_ECO_GDS_qhe_engine := $(BUILD)/qhe_slice_eco/7_final.gds

$(ECO_DIR)/7_final.gds: $(ECO_DIR)/7_final.odb $(ECO_DIR)/7_final.def $(KIT_ECO_LEFS_$(LEVEL)) $(KIT_ECO_GDS_$(LEVEL))
	@echo "make: GDS of the $(LEVEL) ECO"
	$(LAYOUT_TECH_CMD) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_DIR)/7_final.lyt \
	  --lef-files $(KIT_LEFS) $(KIT_ECO_LEFS_$(LEVEL)) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(STREAM_CMD) -rd design_name=$(LEVEL) -rd in_def=$(ECO_DIR)/7_final.def \
	  -rd in_files="$(KIT_GDS) $(KIT_ECO_GDS_$(LEVEL))" -rd seal_file="" -rd layer_map="" -rd tech_file=$(ECO_DIR)/7_final.lyt \
	  -rd out_file=$(ECO_DIR)/7_final_merged.gds -r $(STREAM_MERGE) > $(ECO_DIR)/7_final_gds.log 2>&1 \
	  || { grep -E 'ERROR|rror' $(ECO_DIR)/7_final_gds.log; exit 1; }
	$(STREAM_CMD) -rd in_file=$(ECO_DIR)/7_final_merged.gds -rd out_file=$@ -r flow/lib/gds_pins.py >> $(ECO_DIR)/7_final_gds.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/7_final_gds.log; exit 1; }

KIT_ECO_OUTPUTS_qhe_slice := $(SLICE_ECO_VIEW_FILES)
kit-eco: $(ECO_DIR)/7_final.gds $(ECO_DIR)/7_final_slow.txt $(ECO_DIR)/7_final_fast.txt $(KIT_ECO_OUTPUTS_$(LEVEL))
	@for corner in slow fast; do sed "s/^/kit-eco: $(LEVEL) $$corner /" $(ECO_DIR)/7_final_$$corner.txt; done
	@cat $(ECO_DIR)/1_setup.txt $(ECO_DIR)/2_hold.txt | sed "s/^/kit-eco: $(LEVEL) /"

# Targets of the ECO layout against the frozen one
KIT_ECO_ABSTRACTS_qhe_slice := --frozen-lef $(SLICE_VIEWS)/qhe_slice.lef --eco-lef $(SLICE_ECO_VIEWS)/qhe_slice.lef
kit-eco-check:
	python3 scripts/check_eco.py --frozen $(FROZEN_DEF) --eco $(ECO_DIR)/7_final.def \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_ECO_ABSTRACTS_$(LEVEL)) | tee $(ECO_DIR)/check_eco.txt

kit-eco-test:
	LEVEL=$(LEVEL) FROZEN_DEF=$(FROZEN_DEF) ECO_DEF=$(ECO_DIR)/7_final.def BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	  ECO_TEST_DIR=$(ECO_DIR)/faults bash tests/kit/eco_faults.sh

# Trial of the ECO on a copy of the frozen slice with banned cells planted
# (every 20th cell whose SLVT twin is banned) and margins that make both
# repairs work, checked against the planted copy
KIT_TRIAL_DIR ?= $(BUILD)/kit_trial
KIT_TRIAL_FROZEN := $(KIT_TRIAL_DIR)/qhe_slice/$(ROUTED_qhe_slice)
.PHONY: kit-eco-trial
kit-eco-trial: $(KIT_UPDATE_FILES)
	@mkdir -p $(KIT_TRIAL_DIR)/qhe_slice
	PLANT_INPUT=$(BUILD)/qhe_slice/$(ROUTED_qhe_slice).odb PLANT_OUTPUT=$(KIT_TRIAL_FROZEN).odb PLANT_EVERY=20 \
	  $(PNR_CMD) -log $(KIT_TRIAL_DIR)/plant.log tests/kit/plant_banned.tcl > /dev/null
	@grep '^plant: [0-9]* banned' $(KIT_TRIAL_DIR)/plant.log
	$(MAKE) --no-print-directory LEVEL=qhe_slice FROZEN_DIR=$(KIT_TRIAL_DIR)/qhe_slice ECO_DIR=$(KIT_TRIAL_DIR)/qhe_slice_eco \
	  KIT_ECO_SETUP_MARGIN=40 KIT_ECO_HOLD_MARGIN=15 \
	  $(foreach name,frozen_slow frozen_fast 7_final_slow 7_final_fast,$(KIT_TRIAL_DIR)/qhe_slice_eco/$(name).txt)
	python3 scripts/check_eco.py --frozen $(KIT_TRIAL_FROZEN).def --eco $(KIT_TRIAL_DIR)/qhe_slice_eco/7_final.def \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt | tee $(KIT_TRIAL_DIR)/check_eco.txt

# Named worst paths of a level's ECO layout on the updated kit, a report
# with no verdict: setup at the slow corner, hold at the fast one, each in a
# session of its own on the ECO's own extraction
KIT_PATHS_THREADS ?= 2
.PHONY: kit-paths
kit-paths:
	@test -f $(ECO_DIR)/7_final.odb || { echo "kit paths: FAIL no ECO layout $(ECO_DIR)/7_final.odb (make kit-eco)"; exit 1; }
	@for corner in slow fast; do \
	  LAYOUT_THREADS=$(KIT_PATHS_THREADS) KIT_PATHS_CORNER=$$corner KIT_PATHS_DB=$(ECO_DIR)/7_final.odb \
	    KIT_PATHS_SPEF=$(ECO_DIR)/7_final_$$corner.spef KIT_PATHS_OUT=$(ECO_DIR)/7_final_named_$$corner \
	    SLICE_VIEWS=$(SLICE_ECO_VIEWS) \
	    $(subst -threads $(LAYOUT_THREADS),-threads $(KIT_PATHS_THREADS),$(PNR_CMD)) \
	    -log $(ECO_DIR)/7_final_named_$$corner.log flow/stages/kit_paths.tcl > /dev/null \
	    || { grep -E '^(Error|\[ERROR|kit paths: FAIL)' $(ECO_DIR)/7_final_named_$$corner.log; exit 1; }; \
	  sed "s/^/kit paths: $(LEVEL) $$corner /" $(ECO_DIR)/7_final_named_$$corner.txt; \
	done
