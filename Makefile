# Petunia-QHE implementation

include tools/tools.mk

# Pictures come from OpenROAD's own viewer, which reads DEF
VIEWER_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(LAYOUT_THREADS)

# Layouts are streamed to GDS by KLayout, with the flow's own merge script
# and a technology file that it writes from the platform's template
STREAM_CMD = klayout -zz
STREAM_MERGE = $(FLOW_HOME)/util/def2stream.py
LAYOUT_TECH_CMD = python3 $(FLOW_HOME)/util/generate_klayout_tech.py

LEVEL ?= qhe_slice
BUILD ?= build
B := $(BUILD)/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Sources and constraints of each level; the package comes first
rtl_sorted = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_COMMON := $(filter-out rtl/common/qhe_sram_%.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/common/qhe_sram_*.sv)
RTL_qhe_slice ?= $(call rtl_sorted,$(RTL_COMMON) $(wildcard rtl/slice/*.sv))
RTL_qhe_engine ?= $(call rtl_sorted,$(RTL_COMMON) $(wildcard rtl/engine/*.sv) rtl/slice/qhe_slice.sv)
SDC_qhe_slice ?= sdc/qhe_slice.func.sdc
SDC_qhe_engine ?= sdc/qhe_engine.func.sdc
BLACKBOXES_qhe_engine := qhe_slice
CLOCKS_qhe_slice := core_clk
CLOCKS_qhe_engine := core_clk fe_clk

RTL = $(RTL_$(LEVEL))
SDC = $(SDC_$(LEVEL))

# Slow LVT cells for synthesis; the macros' views last
SYNTH_LIBS := $(foreach family,SIMPLE INVBUF AO OA SEQ,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib*)) \
  $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x256.lib

# Layout netlists may also hold SLVT combinational cells from repair
LAYOUT_LIBS := $(SYNTH_LIBS) $(foreach family,SIMPLE INVBUF AO OA,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(family)_SLVT_SS_nldm_*.lib*))

# Scripts that every layout stage reads; the clock, routing and finishing
# files count for the stages from the clock tree on
LATE_SCRIPTS := flow/lib/corners.tcl $(wildcard flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl)
FLOW_SCRIPTS := flow/kit.tcl $(filter-out $(LATE_SCRIPTS),$(wildcard flow/lib/*.tcl) $(wildcard flow/$(LEVEL)/*.tcl))

export PLATFORM_DIR LEVEL LAYOUT_THREADS
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(B)
export SDC_FILE = $(SDC)
export SLICE_VIEWS := $(BUILD)/qhe_slice/views

# The top is laid out on the slice's abstract and timing views
VIEW_FILES := $(SLICE_VIEWS)/qhe_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEWS)/qhe_slice_$(corner).lib)
LEVEL_VIEWS_qhe_engine := $(VIEW_FILES)

.PHONY: synth floorplan gplace place cts groute route eco final gds views check ci-flow equiv picture clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
gplace: $(B)/3_gplace.odb
place: $(B)/4_place.odb
cts: $(B)/5_cts.odb
groute: $(B)/6_groute.odb
route: $(B)/6_route.odb
eco: $(B)/6_eco.odb
final: $(B)/7_final.odb
gds: $(B)/7_final.gds
check: $(B)/3_gplace_check.txt

# Write a stage's input stamp: a hash of the inputs' content and settings,
# replaced only when it changes, so that a stage reruns on new content alone
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(B)/1_synth.inputs: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(LEVEL) $(RTL) $(SYNTH_THREADS) $(SYNTH_LIBS) $(BLACKBOXES_$(LEVEL)))

$(B)/1_synth.v: $(B)/1_synth.inputs
	@echo "make: synthesis of $(LEVEL)"
	TOP=$(LEVEL) OUT_DIR=$(B) SDC_FILE=$(SDC) THREADS=$(SYNTH_THREADS) \
	RTL_SOURCES="$(RTL)" LIB_FILES="$(SYNTH_LIBS)" BLACKBOXES="$(BLACKBOXES_$(LEVEL))" \
	$(SYNTH_CMD) > $(B)/1_synth.log 2>&1 || { tail -20 $(B)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(B)/1_synth.log

# Layout stages; a failing step shows its error lines
define run_layout
	$(PNR_CMD) -log $(B)/$(1).log flow/stages/$(2).tcl > /dev/null || { grep -E '^(Error|check:)' $(B)/$(1).log; exit 1; }
endef

$(B)/2_floorplan.inputs: $(B)/1_synth.v $(LEVEL_VIEWS_$(LEVEL)) FORCE
	$(call stamp,$(B)/1_synth.v $(LEVEL_VIEWS_$(LEVEL)) $(SDC) $(FLOW_SCRIPTS) flow/stages/floorplan.tcl,$(LAYOUT_THREADS))

$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	@echo "make: floorplan of $(LEVEL)"
	NETLIST=$(B)/1_synth.v $(call run_layout,2_floorplan,floorplan)

$(B)/3_gplace.inputs: $(B)/2_floorplan.odb FORCE
	$(call stamp,$(B)/2_floorplan.odb $(SDC) $(FLOW_SCRIPTS) flow/stages/gplace.tcl,$(LAYOUT_THREADS))

$(B)/3_gplace.odb: $(B)/3_gplace.inputs
	@echo "make: global placement of $(LEVEL)"
	$(call run_layout,3_gplace,gplace)

$(B)/4_place.inputs: $(B)/3_gplace.odb FORCE
	$(call stamp,$(B)/3_gplace.odb $(SDC) $(FLOW_SCRIPTS) flow/stages/place.tcl,$(LAYOUT_THREADS))

$(B)/4_place.odb: $(B)/4_place.inputs
	@echo "make: placement of $(LEVEL)"
	$(call run_layout,4_place,place)

$(B)/5_cts.inputs: $(B)/4_place.odb FORCE
	$(call stamp,$(B)/4_place.odb $(SDC) $(FLOW_SCRIPTS) $(LATE_SCRIPTS) flow/stages/cts.tcl $(ROUTER_HOOKS),$(LAYOUT_THREADS))

$(B)/5_cts.odb: $(B)/5_cts.inputs
	@echo "make: clock tree of $(LEVEL)"
	$(call run_layout,5_cts,cts)

# Global routing stops on overflow, so that a crowded layout is judged before
# the long detailed route
$(B)/6_groute.inputs: $(B)/5_cts.odb FORCE
	$(call stamp,$(B)/5_cts.odb $(SDC) $(FLOW_SCRIPTS) $(LATE_SCRIPTS) flow/stages/groute.tcl $(ROUTER_HOOKS),$(LAYOUT_THREADS))

$(B)/6_groute.odb: $(B)/6_groute.inputs
	@echo "make: global routing of $(LEVEL)"
	$(call run_layout,6_groute,groute)

$(B)/6_route.inputs: $(B)/6_groute.odb FORCE
	$(call stamp,$(B)/6_groute.odb $(SDC) $(FLOW_SCRIPTS) $(LATE_SCRIPTS) flow/stages/route.tcl $(ROUTER_HOOKS),$(LAYOUT_THREADS))

$(B)/6_route.odb: $(B)/6_route.inputs
	@echo "make: detailed routing of $(LEVEL)"
	$(call run_layout,6_route,route)

# ECO on the routed top, each step in a session of one corner as sign-off
# times it: clock branches over the slew rule at typical are split, then hold
# is repaired at the fast corner, each on the extraction of the layout before
ROUTED_qhe_slice := 6_route
ROUTED_qhe_engine := 6_eco
export ROUTED_STAGE := $(ROUTED_$(LEVEL))

define run_eco
	ECO_STEP=extract ECO_INPUT=$(2) $(call run_layout,$(2)_extract,eco)
	ECO_STEP=$(1) ECO_INPUT=$(2) $(call run_layout,$(3),eco)
endef

$(B)/6_eco.inputs: $(B)/6_route.odb FORCE
	$(call stamp,$(B)/6_route.odb $(SDC) $(FLOW_SCRIPTS) $(LATE_SCRIPTS) flow/stages/eco.tcl $(ROUTER_HOOKS),$(LAYOUT_THREADS))

$(B)/6_eco.odb: $(B)/6_eco.inputs
	@echo "make: ECO of $(LEVEL): clock branches, port register balance, then hold"
	$(call run_eco,clock,6_route,6_eco_clock)
	$(call run_eco,balance,6_eco_clock,6_eco_balance)
	$(call run_eco,hold,6_eco_balance,6_eco)

$(B)/6_eco.def: $(B)/6_eco.odb

# Fill, final checks, and the database, DEF and netlist of the finished layout
$(B)/7_final.inputs: $(B)/$(ROUTED_STAGE).odb FORCE
	$(call stamp,$(B)/$(ROUTED_STAGE).odb $(SDC) $(FLOW_SCRIPTS) $(LATE_SCRIPTS) flow/stages/final.tcl $(ROUTER_HOOKS),$(LAYOUT_THREADS))

$(B)/7_final.odb: $(B)/7_final.inputs
	@echo "make: final layout of $(LEVEL)"
	$(call run_layout,7_final,final)

$(B)/7_final.def $(B)/7_final.v: $(B)/7_final.odb

# Stream the final DEF to GDS with the flow's own merge script: the kit's cell
# layouts go into the DEF's cells, and the SRAMs, of which the kit holds only
# abstracts, stay empty cells. The pin shapes are then drawn on their metal
# layers too, so that wires of the level above end on metal, and the GDS is
# written without time stamps, so that the same DEF streams to the same bytes.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS := fakeram.*

# The top takes the finished slice's layout as the slices' cell, and its
# abstract to read the DEF
LEVEL_LEFS_qhe_engine := $(SLICE_VIEWS)/qhe_slice.lef
LEVEL_GDS_qhe_engine := $(BUILD)/qhe_slice/7_final.gds

$(B)/7_final_gds.inputs: $(B)/7_final.def FORCE
	$(call stamp,$(B)/7_final.def $(KIT_LEFS) $(KIT_GDS) $(LEVEL_LEFS_$(LEVEL)) $(LEVEL_GDS_$(LEVEL)) flow/lib/gds_pins.py tools/tools.mk,$(LEVEL) $(EMPTY_CELLS))

$(B)/7_final.gds: $(B)/7_final_gds.inputs
	@echo "make: GDS of $(LEVEL)"
	$(LAYOUT_TECH_CMD) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(B)/7_final.lyt \
	  --lef-files $(KIT_LEFS) $(LEVEL_LEFS_$(LEVEL)) --reference-dir $(B)
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' $(STREAM_CMD) -rd design_name=$(LEVEL) -rd in_def=$(B)/7_final.def \
	  -rd in_files="$(KIT_GDS) $(LEVEL_GDS_$(LEVEL))" -rd seal_file="" -rd layer_map="" -rd tech_file=$(B)/7_final.lyt \
	  -rd out_file=$(B)/7_final_merged.gds -r $(STREAM_MERGE) > $(B)/7_final_gds.log 2>&1 \
	  || { grep -E 'ERROR|rror' $(B)/7_final_gds.log; exit 1; }
	$(STREAM_CMD) -rd in_file=$(B)/7_final_merged.gds -rd out_file=$@ -r flow/lib/gds_pins.py >> $(B)/7_final_gds.log 2>&1 \
	  || { tail -5 $(B)/7_final_gds.log; exit 1; }
	@grep -E '^(gds|\[ERROR|\[WARNING)' $(B)/7_final_gds.log || true

# Constraints, macros and supplies of the placed design
$(B)/3_gplace_check.inputs: $(B)/3_gplace.odb FORCE
	$(call stamp,$(B)/3_gplace.odb $(SDC) $(FLOW_SCRIPTS) flow/stages/check.tcl,)

$(B)/3_gplace_check.txt: $(B)/3_gplace_check.inputs
	@echo "make: checks of $(LEVEL) after global placement"
	CHECK_STAGE=3_gplace $(call run_layout,3_gplace_check,check)

# Abstract and timing views of the slice, one session a corner, from the
# finished layout (VIEW_STAGE=4_place or 5_cts gives early views for the top)
VIEW_STAGE ?= 7_final
VIEWS := $(SLICE_VIEWS)
views: $(VIEW_FILES)

$(VIEWS)/views.inputs: FORCE
	$(call stamp,$(BUILD)/qhe_slice/$(VIEW_STAGE).odb $(SDC_qhe_slice) flow/kit.tcl flow/lib/common.tcl flow/lib/corners.tcl flow/qhe_slice/setup.tcl flow/stages/views.tcl,$(VIEW_STAGE))

$(VIEWS)/qhe_slice.lef: $(VIEWS)/views.inputs
	VIEW=lef VIEW_STAGE=$(VIEW_STAGE) BUILD_DIR=$(BUILD)/qhe_slice LEVEL=qhe_slice $(PNR_CMD) -log $(VIEWS)/lef.log flow/stages/views.tcl > /dev/null

# The timing views are written from the constraints without driving cells
$(VIEWS)/qhe_slice_%.lib: $(VIEWS)/views.inputs
	grep -v set_driving_cell $(SDC_qhe_slice) > $(VIEWS)/views_$*.sdc
	VIEW=$* VIEW_STAGE=$(VIEW_STAGE) BUILD_DIR=$(BUILD)/qhe_slice LEVEL=qhe_slice SDC_FILE=$(VIEWS)/views_$*.sdc \
	  $(PNR_CMD) -log $(VIEWS)/$*.log flow/stages/views.tcl > /dev/null

# What CI runs: synthesis and the slice through global placement, its checks,
# and the equivalence of that netlist
ci-flow:
	$(MAKE) LEVEL=qhe_engine synth
	$(MAKE) LEVEL=qhe_slice synth gplace check

EQUIV_DIR := $(BUILD)/qhe_slice
equiv: ci-flow
	$(MAKE) $(EQUIV_DIR)/equiv.txt

$(EQUIV_DIR)/equiv.inputs: FORCE
	$(call stamp,$(EQUIV_DIR)/3_gplace.v $(RTL_qhe_slice) tools/equiv.sh tools/tools.mk,$(LAYOUT_LIBS))

$(EQUIV_DIR)/equiv.txt: $(EQUIV_DIR)/equiv.inputs
	@echo "make: equivalence of the slice after global placement"
	TOP=qhe_slice NETLIST=$(EQUIV_DIR)/3_gplace.v RTL_SOURCES="$(RTL_qhe_slice)" \
	LIB_FILES="$(LAYOUT_LIBS)" STAGES=$(EQUIV_DIR)/stages CLOCKS="$(CLOCKS_qhe_slice)" \
	OUT_DIR=$(EQUIV_DIR) THREADS=$(SYNTH_THREADS) $(EQUIV_CMD) > $(EQUIV_DIR)/equiv_run.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/equiv_run.log; exit 1; }
	tail -1 $(EQUIV_DIR)/equiv_run.log > $@

# Layout pictures of a stage, from its DEF; DETAIL="x0 y0 x1 y1" in um adds a closer view
STAGE ?= 4_place
DETAIL ?=
picture: $(B)/$(STAGE).def
	DEF_FILE=$(B)/$(STAGE).def IMAGE_BASE=$(B)/$(STAGE) PICTURE_DETAIL="$(DETAIL)" $(VIEWER_CMD) -exit flow/stages/picture.tcl > $(B)/$(STAGE)_picture.log 2>&1

clean:
	rm -rf $(B)

# The test command of the repository: what CI runs on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Self-test of the reference model against the specification's worked examples
.PHONY: model-test
MODEL_TEST_DIR := $(BUILD)/model_test
model-test:
	@mkdir -p $(MODEL_TEST_DIR)
	verilator --binary --timing -Wno-fatal --top-module qhe_model_selftest -Mdir $(MODEL_TEST_DIR) \
	  model/qhe_model_pkg.sv tests/model/qhe_model_selftest.sv -o selftest > $(MODEL_TEST_DIR)/build.log 2>&1
	$(MODEL_TEST_DIR)/selftest > $(MODEL_TEST_DIR)/selftest.log
	@grep -E '^(ok|FAIL)' $(MODEL_TEST_DIR)/selftest.log | grep -c '^ok' | sed 's/$$/ model checks passed/'
	@grep -q '^MODEL PASS' $(MODEL_TEST_DIR)/selftest.log

# Own checks of the finished levels: scan shift, unknowns after reset, targets,
# clocks, hand-off views and flat timing
include $(sort $(wildcard mk/*.mk))

# Sign-off of both levels from a clean checkout: layout, the sign-off command
# and the project's own checks; RELEASE=1 judges every run by the release bars
.PHONY: signoff
signoff:
	bash scripts/signoff.sh $(if $(filter 1,$(RELEASE)),--release)
