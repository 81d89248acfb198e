# Static drop of the top's grid

GRID_STAGE ?= 4_place
GRID_OUT ?= $(BUILD)/qhe_engine/grid_$(GRID_STAGE)
GRID_DEF = $(BUILD)/qhe_engine/$(GRID_STAGE).def
GRID_SLICE_LEF = $(abspath $(SLICE_VIEWS)/qhe_slice.lef)

# A slice takes its own run's 30.4 mW and the top's cells 8.1 mW, at 0.7 V
GRID_SLICE_MW ?= 30.41
GRID_TOP_MW ?= 8.08

.PHONY: grid-sources grid-drop grid-ir

# Place bumps on the stage's M9 straps
grid-sources:
	@mkdir -p $(GRID_OUT)
	python3 scripts/bump_sources.py --def $(GRID_DEF) > $(GRID_OUT)/sources.toml

# Break the drop down by layer with the grid's own network from M6 up
grid-drop: grid-sources
	OPENBLAS_NUM_THREADS=1 python3 scripts/grid_drop.py --def $(GRID_DEF) --lef $(SLICE_VIEWS)/qhe_slice.lef \
	  --sources $(GRID_OUT)/sources.toml --slice-mw $(GRID_SLICE_MW) --top-mw $(GRID_TOP_MW) | tee $(GRID_OUT)/drop.txt

# Solve each rail in OpenROAD, one thread a rail, both at once
grid-ir: grid-sources
	@for net in VDD VSS; do \
	  ( cd $(GRID_OUT) && PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(GRID_SLICE_LEF) DEF=$(abspath $(GRID_DEF)) \
	    NET=$$net SLICE_MW=$(GRID_SLICE_MW) TOP_MW=$(GRID_TOP_MW) SOURCES=sources.toml OUT=$$net \
	    openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/grid_ir.tcl > $$net.log 2>&1 ) & \
	done; wait
	@for net in VDD VSS; do \
	  grep -q "Percentage drop" $(GRID_OUT)/$$net.log || { echo "grid-ir: no result for $$net in $(GRID_OUT)/$$net.log"; exit 1; }; \
	done
	@for net in VDD VSS; do \
	  echo "grid-ir: $$net $$(grep -h 'Worstcase IR drop' $(GRID_OUT)/$$net.log | awk '{print $$(NF-1)}') V," \
	    "$$(grep -h 'Percentage drop' $(GRID_OUT)/$$net.log | awk '{print $$(NF-1)}') %"; \
	done | tee $(GRID_OUT)/ir.txt

# Judge the routed top's drop against the locked limit, each slice at the
# total power that its own check measured (make power-ir LEVEL=qhe_slice, a
# flat activity) and drawn as one load on its M6 pins. A cross-check of the
# sign-off command's drop, which takes each slice's power from the slice's
# own sign-off run on the bench's workload.
GRID_CHECK_OUT ?= $(BUILD)/qhe_engine/grid_check
GRID_SLICE_POWER ?= $(BUILD)/qhe_slice/power_ir/power_ir.txt
GRID_LIMITS ?= signoff/qhe_engine.limits.toml

.PHONY: grid-ir-check grid-ir-faults

grid-ir-check:
	@test -f $(GRID_SLICE_POWER) || { echo "grid-ir: FAIL no slice power in $(GRID_SLICE_POWER) (make power-ir LEVEL=qhe_slice)"; exit 1; }
	@test -f $(BUILD)/qhe_engine/7_final.def || { echo "grid-ir: FAIL no routed top in $(BUILD)/qhe_engine/7_final.def"; exit 1; }
	@slice_mw=$$(awk '$$1 == "power_mw" { print $$2 }' $(GRID_SLICE_POWER)); \
	  [ -n "$$slice_mw" ] || { echo "grid-ir: FAIL no power_mw in $(GRID_SLICE_POWER)"; exit 1; }; \
	  echo "grid-ir: slices at $$slice_mw mW each (own check), top cells at $(GRID_TOP_MW) mW"; \
	  rm -f $(GRID_CHECK_OUT)/ir.txt; \
	  $(MAKE) --no-print-directory grid-ir GRID_STAGE=7_final GRID_OUT=$(GRID_CHECK_OUT) GRID_SLICE_MW=$$slice_mw
	@python3 scripts/judge_ir.py --limits $(GRID_LIMITS) $(GRID_CHECK_OUT)/ir.txt

# Plant faults in copies of the judge's inputs and expect each to fail
grid-ir-faults:
	BUILD=$(BUILD) GRID_CHECK_OUT=$(GRID_CHECK_OUT) GRID_LIMITS=$(GRID_LIMITS) bash tests/grid/planted_faults.sh

# Picture of both rails' drop from the check above (doc/images is written by
# this target: VDD above, VSS below, slices drawn at their load point's drop)
IR_MAP ?= doc/images/qhe_engine_ir.png
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py --def $(BUILD)/qhe_engine/7_final.def --vdd $(GRID_CHECK_OUT)/VDD.voltage.csv \
	  --vss $(GRID_CHECK_OUT)/VSS.voltage.csv --out $(IR_MAP)
