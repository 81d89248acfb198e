# Frame summary order of the collector root

ifndef SUMMARY_MK
SUMMARY_MK := $(lastword $(MAKEFILE_LIST))

# The gate-level top has no collector root of its own, so the root runs in a
# bench of its own. SUMMARY_LIST can name a list with another copy of the RTL.
SUMMARY_OUT ?= $(BUILD)/summary_order
SUMMARY_LIST ?= tb/engine/qhe_frame_summary_tb.f
SUMMARY_SEED ?= 1
SUMMARY_THREADS ?= 3
SUMMARY_PLUSARGS ?=

.PHONY: summary-order

# Run the bench, show each test's verdict, then judge the status and the last line
summary-order:
	@mkdir -p $(SUMMARY_OUT)
	@echo "summary_order: $(SUMMARY_LIST), seed $(SUMMARY_SEED), log $(SUMMARY_OUT)/sim.log"
	@test -f $(SUMMARY_LIST) || { echo "summary_order: FAIL missing $(SUMMARY_LIST)"; exit 1; }
	@for file in $$(cat $(SUMMARY_LIST)); do \
	  test -f $$file || { echo "summary_order: FAIL missing $$file"; exit 1; }; \
	done
	@start=$$(date +%s); \
	SIM_FILES=$(SUMMARY_LIST) SIM_TOP=qhe_frame_summary_tb SIM_SEED=$(SUMMARY_SEED) \
	  SIM_THREADS=$(SUMMARY_THREADS) SIM_PLUSARGS="$(SUMMARY_PLUSARGS)" \
	  $(SIM_CMD) > $(SUMMARY_OUT)/sim.log 2>&1; status=$$?; \
	echo "summary_order: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^summary_order: ERROR' $(SUMMARY_OUT)/sim.log | head -20; \
	grep -E '^summary_order: [^:]*: (pass|fail)|^summary_order: exact: summaries' $(SUMMARY_OUT)/sim.log; \
	if [ $$status -eq 0 ] && tail -3 $(SUMMARY_OUT)/sim.log | grep -q '^summary_order: PASS'; then \
	  grep '^summary_order: PASS' $(SUMMARY_OUT)/sim.log; \
	  exit 0; \
	fi; \
	verdict="$$(grep '^summary_order: FAIL' $(SUMMARY_OUT)/sim.log | tail -1)"; \
	if [ -z "$$verdict" ]; then \
	  tail -20 $(SUMMARY_OUT)/sim.log; \
	  verdict="summary_order: FAIL simulation ended with status $$status and no verdict"; \
	fi; \
	echo "$$verdict"; \
	exit 1

endif
