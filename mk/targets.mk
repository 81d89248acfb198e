# Own checks of the finished layouts

TARGETS_OUT ?= $(BUILD)/$(LEVEL)/targets
TARGETS_THREADS ?= 4
TARGETS_CMD = openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit

CLOCK_SDC_DIR ?= sdc
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(TARGETS_OUT)/clocks_$(mode)_$(corner).txt))

.PHONY: targets clock-checks target-faults

# Floorplan, scan and cell targets of the finished layout, with the placed
# scan netlist for the utilization at the start
targets:
	@mkdir -p $(TARGETS_OUT)
	@echo "make: targets of $(LEVEL) on $(B)/7_final.def"
	CHECK_STAGE=final DEF_FILE=$(B)/7_final.def START_DEF_FILE=$(B)/3_gplace.def \
	  $(TARGETS_CMD) scripts/check_targets.tcl > $(TARGETS_OUT)/targets.log 2>&1; \
	  status=$$?; grep '^targets:' $(TARGETS_OUT)/targets.log | tee $(TARGETS_OUT)/targets.txt; \
	  if [ $$status -ne 0 ] && ! grep -q '^targets: FAIL' $(TARGETS_OUT)/targets.txt; then \
	    echo "targets: FAIL run: the check exited with status $$status" | tee -a $(TARGETS_OUT)/targets.txt; fi; \
	  exit $$status

# Clock-pin slew and port-register skew, one session for each mode and
# corner. Every session runs, so that one call shows every miss, and the
# summary fails on any of them.
.NOTPARALLEL: clock-checks
clock-checks: $(CLOCK_RUNS)
	@cat $^ > $(TARGETS_OUT)/clocks.txt
	@passed=$$(grep -c '^clocks: PASS [^0-9]' $(TARGETS_OUT)/clocks.txt); \
	  failed=$$(grep -c '^clocks: FAIL [^0-9]' $(TARGETS_OUT)/clocks.txt); \
	  if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	    echo "clocks: PASS $$passed of $$passed" | tee -a $(TARGETS_OUT)/clocks.txt; \
	  else \
	    echo "clocks: FAIL $$failed of $$((passed + failed))" | tee -a $(TARGETS_OUT)/clocks.txt; exit 1; \
	  fi

$(TARGETS_OUT)/clocks_%.txt: FORCE
	@mkdir -p $(TARGETS_OUT)
	@echo "make: clock checks of $(LEVEL), mode $(word 1,$(subst _, ,$*)) at the $(word 2,$(subst _, ,$*)) corner"
	@CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) DB_FILE=$(B)/7_final.odb \
	  SDC_FILE=$(CLOCK_SDC_DIR)/$(LEVEL).$(word 1,$(subst _, ,$*)).sdc \
	  $(PNR_CMD) -log $(TARGETS_OUT)/clocks_$*.log scripts/check_clocks.tcl > /dev/null 2>&1; \
	  status=$$?; grep '^clocks:' $(TARGETS_OUT)/clocks_$*.log > $@.new; \
	  if [ $$status -ne 0 ] && ! grep -q '^clocks: FAIL' $@.new; then \
	    echo "clocks: FAIL session $*: exited with status $$status" >> $@.new; fi; \
	  mv $@.new $@; grep -E '^clocks: (PASS|FAIL) [^0-9]' $@

# Planted faults that the checks of the finished layouts must catch, on
# copies of both levels' layouts and of the slice's constraints
target-faults:
	MAKE="$(MAKE)" BUILD=$(BUILD) FAULT_DIR=$(TARGETS_OUT)/faults bash tests/targets/final_faults.sh
