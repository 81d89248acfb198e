# Scan shift through every chain of the routed netlists

ifndef SCAN_MK
SCAN_MK := $(lastword $(MAKEFILE_LIST))

SCAN_OUT ?= $(BUILD)/$(LEVEL)/scan
SCAN_NETLIST ?= $(BUILD)/$(LEVEL)/7_final.v
# The top's chains are stitched again after its clock tree
SCAN_RECORD_qhe_slice := 3_scan_chains.txt
SCAN_RECORD_qhe_engine := 5_scan_chains.txt
SCAN_RECORD ?= $(BUILD)/$(LEVEL)/$(SCAN_RECORD_$(LEVEL))
SCAN_SLICE_NETLIST ?= $(BUILD)/qhe_slice/7_final.v
SCAN_SLICE_RECORD ?= $(BUILD)/qhe_slice/3_scan_chains.txt
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_SCRIPT := scripts/scan_flush.py
SCAN_BENCH := tb/scan/scan_chain_check.sv
SCAN_OWN_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv
SCAN_MACROS := $(wildcard rtl/macros/*.sv)
SCAN_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-flush scan-flush-level

# A level given on the command line runs alone, otherwise both run. With
# SCAN_OUT given, each level of a double run writes into a folder of its own
# below it. SCAN_NETLIST and SCAN_RECORD name one level's files, so give them
# only with LEVEL.
ifneq ($(filter command environment,$(origin LEVEL)),)
scan-flush: scan-flush-level
else
scan-flush:
	@status=0; \
	for level in qhe_slice qhe_engine; do \
	  if [ "$(origin SCAN_OUT)" = file ]; then out=; else out="SCAN_OUT=$(SCAN_OUT)/$$level"; fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(SCAN_MK) \
	    LEVEL=$$level $$out scan-flush-level || status=1; \
	done; \
	exit $$status
endif

# Trace the chains and write the bench, shift in the simulator, then judge
# both. The simulator's exit code is kept, so that the report shows a run
# that failed or never ended.
scan-flush-level:
	@mkdir -p $(SCAN_OUT)
	@echo "make: scan shift of $(LEVEL) into $(SCAN_OUT)"
	python3 $(SCAN_SCRIPT) prepare --level $(LEVEL) --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-record $(SCAN_SLICE_RECORD) \
	  --liberty "$(LAYOUT_LIBS)" --kit-models $(SCAN_KIT_MODELS) --own-cells "$(SCAN_OWN_CELLS)" \
	  --macros "$(SCAN_MACROS)" --bench "$(SCAN_BENCH)" --seed $(SCAN_SEED) --out $(SCAN_OUT)
	SIM_FILES=$(SCAN_OUT)/files.f SIM_TOP=scan_flush_tb SIM_ZERO_DELAY=1 SIM_SEED=$(SCAN_SEED) \
	  SIM_THREADS=$(SCAN_THREADS) SIM_CACHE=$(SCAN_OUT)/sim_cache \
	  $(SIM_CMD) > $(SCAN_OUT)/sim.log 2>&1; echo $$? > $(SCAN_OUT)/sim.rc
	@grep -E 'scan_sim: .*FAIL|rror' $(SCAN_OUT)/sim.log | head -20 || true
	python3 $(SCAN_SCRIPT) report --out $(SCAN_OUT) | tee $(SCAN_OUT)/scan.txt

endif
