# Petunia-QHE implementation

include tools/tools.mk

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

FLOW_SCRIPTS := flow/kit.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/$(LEVEL)/*.tcl)

export PLATFORM_DIR LEVEL LAYOUT_THREADS
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(B)
export SDC_FILE = $(SDC)
export SLICE_VIEWS := $(BUILD)/qhe_slice/views

# The top is laid out on the slice's abstract and timing views
VIEW_FILES := $(SLICE_VIEWS)/qhe_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEWS)/qhe_slice_$(corner).lib)
LEVEL_VIEWS_qhe_engine := $(VIEW_FILES)

.PHONY: synth floorplan gplace place cts views check ci-flow equiv picture clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
gplace: $(B)/3_gplace.odb
place: $(B)/4_place.odb
cts: $(B)/5_cts.odb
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
	$(call stamp,$(B)/4_place.odb $(SDC) $(FLOW_SCRIPTS) flow/stages/cts.tcl,$(LAYOUT_THREADS))

$(B)/5_cts.odb: $(B)/5_cts.inputs
	@echo "make: clock tree of $(LEVEL)"
	$(call run_layout,5_cts,cts)

# Constraints, macros and supplies of the placed design
$(B)/3_gplace_check.inputs: $(B)/3_gplace.odb FORCE
	$(call stamp,$(B)/3_gplace.odb $(SDC) $(FLOW_SCRIPTS) flow/stages/check.tcl,)

$(B)/3_gplace_check.txt: $(B)/3_gplace_check.inputs
	@echo "make: checks of $(LEVEL) after global placement"
	CHECK_STAGE=3_gplace $(call run_layout,3_gplace_check,check)

# Abstract and timing views of the placed slice, one session a corner; the
# top's clock tree needs them from the slice's own tree (VIEW_STAGE=5_cts)
VIEW_STAGE ?= 4_place
VIEWS := $(SLICE_VIEWS)
views: $(VIEW_FILES)

$(VIEWS)/views.inputs: FORCE
	$(call stamp,$(BUILD)/qhe_slice/$(VIEW_STAGE).odb $(SDC_qhe_slice) flow/kit.tcl flow/lib/common.tcl flow/qhe_slice/setup.tcl flow/stages/views.tcl,$(VIEW_STAGE))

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

# Layout pictures of a stage, from its DEF
STAGE ?= 4_place
picture: $(B)/$(STAGE).def
	DEF_FILE=$(B)/$(STAGE).def IMAGE_BASE=$(B)/$(STAGE) $(VIEWER_CMD) -exit flow/stages/picture.tcl > $(B)/$(STAGE)_picture.log 2>&1

clean:
	rm -rf $(B)

# The test command of the repository: what CI runs on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
