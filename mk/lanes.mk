# Slice bench with four scan lanes

ifndef LANES_MK
LANES_MK := $(lastword $(MAKEFILE_LIST))

# The tests and seeds come from the slice's bench list in LANES_DESIGN, so a
# test added there runs here too. LANES_LIMIT is the four-lane update bound of
# the Interface specification, section Frame end at the slice.
LANES_OUT ?= $(BUILD)/slice_4lanes
LANES_DESIGN ?= designs/qhe_slice.json
LANES_FILES ?= tb/slice/qhe_slice_4lanes_tb.f
LANES_TOP ?= qhe_slice_4lanes_tb
LANES_LIMIT ?= 280
LANES_THREADS ?= 4

.PHONY: slice-4lanes

# Every test shares one build, which the first run leaves in the cache
slice-4lanes:
	@rm -rf $(LANES_OUT)
	@mkdir -p $(LANES_OUT)
	@test -f $(LANES_DESIGN) || { echo "slice-4lanes: FAIL missing $(LANES_DESIGN)"; exit 1; }
	@for file in $(LANES_FILES) $$(cat $(LANES_FILES)); do \
	  test -f $$file || { echo "slice-4lanes: FAIL missing $$file"; exit 1; }; \
	done
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LANES_DESIGN) > $(LANES_OUT)/tests.txt \
	  || { echo "slice-4lanes: FAIL no bench plusargs in $(LANES_DESIGN)"; exit 1; }
	@test -s $(LANES_OUT)/tests.txt || { echo "slice-4lanes: FAIL empty test list in $(LANES_DESIGN)"; exit 1; }
	@echo "slice-4lanes: $$(wc -l < $(LANES_OUT)/tests.txt) tests from $(LANES_DESIGN), logs in $(LANES_OUT)"
	@start=$$(date +%s); failed=0; count=0; worst=-1; worst_test=""; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  test=$$(printf '%s\n' $$plusargs | sed -n 's/^+test=//p'); \
	  seed=$$(printf '%s\n' $$plusargs | sed -n 's/^+seed=//p'); \
	  if [ -z "$$test" ] || ! [[ "$$seed" =~ ^[0-9]+$$ ]]; then \
	    echo "slice-4lanes: $$plusargs: FAIL no test name or seed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  log=$(LANES_OUT)/$${test}_seed$$seed.log; \
	  SIM_FILES=$(LANES_FILES) SIM_TOP=$(LANES_TOP) SIM_SEED=$$seed SIM_THREADS=$(LANES_THREADS) \
	    SIM_CACHE=$(LANES_OUT)/sim_cache SIM_PLUSARGS="$$plusargs" $(SIM_CMD) > $$log 2>&1 < /dev/null; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  figure=$$(sed -n 's/^FIGURE edge_update_cycles \([0-9][0-9]*\)$$/\1/p' $$log | tail -1); \
	  lanes=$$(sed -n 's/^FIGURE scan_lanes //p' $$log | tail -1); \
	  result=PASS; reason=""; \
	  if [ "$$verdict" != "BENCH PASS" ]; then result=FAIL; reason="$${verdict:-no verdict}"; \
	  elif [ $$status -ne 0 ]; then result=FAIL; reason="simulation ended with status $$status"; \
	  elif [ -z "$$figure" ]; then result=FAIL; reason="no edge update figure"; \
	  elif [ "$$figure" -eq 0 ]; then result=FAIL; reason="no update counted in the figure"; \
	  elif [ "$$lanes" != 4 ]; then result=FAIL; reason="bench built with $${lanes:-unknown} scan lanes"; \
	  elif [ "$$figure" -gt $(LANES_LIMIT) ]; then result=FAIL; reason="over the limit of $(LANES_LIMIT) cycles"; \
	  fi; \
	  if [ -n "$$figure" ] && [ "$$figure" -gt "$$worst" ]; then worst=$$figure; worst_test="$$test seed $$seed"; fi; \
	  shown="edge update $$figure cycles"; [ -n "$$figure" ] || shown="no edge update figure"; \
	  echo "slice-4lanes: $$test seed $$seed: $$result, $$shown$${reason:+ ($$reason)}"; \
	  if [ $$result = FAIL ]; then \
	    failed=$$((failed + 1)); \
	    grep -E '^(ERROR|failed )' $$log | head -5 | sed 's/^/    /'; \
	    [ -n "$$verdict" ] || tail -5 $$log | sed 's/^/    /'; \
	  fi; \
	done < $(LANES_OUT)/tests.txt; \
	[ $$worst -ge 0 ] || worst=none; \
	echo "slice-4lanes: $$count tests in $$(( $$(date +%s) - start )) s, worst edge update in $${worst_test:-no test}"; \
	if [ $$failed -eq 0 ] && [ $$worst != none ]; then \
	  echo "slice-4lanes: PASS $$count tests, worst edge update $$worst cycles (limit $(LANES_LIMIT))" | tee $(LANES_OUT)/result.txt; \
	else \
	  echo "slice-4lanes: FAIL $$failed of $$count tests, worst edge update $$worst cycles (limit $(LANES_LIMIT))" | tee $(LANES_OUT)/result.txt; \
	  exit 1; \
	fi

endif
