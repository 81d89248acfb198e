# Bank stalls and lane margin at full load

ifndef STALL_MK
STALL_MK := $(lastword $(MAKEFILE_LIST))

# Slice run: uniform events offered at every slot, in frames closed by markers
STALL_OUT ?= $(BUILD)/stall
STALL_BENCH_DIR ?= $(BUILD)/stall_bench
STALL_EVENTS ?= 10000000
STALL_FRAME_EVENTS ?= 1000000
STALL_SEEDS ?= 1 2
STALL_JOBS ?= 2

# Engine run: full-load frames on every lane at the exact ratio, each LONG_GROWTH
# times the last. LONG_MODE=measure reports the drops of each lane and frame,
# LONG_MODE=check requires none and checks every record against the model.
LONG_OUT ?= $(BUILD)/long_frame
LONG_BENCH_DIR ?= $(BUILD)/long_frame_bench
LONG_WORDS ?= 5000
LONG_FRAMES ?= 6
LONG_GROWTH ?= 2
LONG_SEEDS ?= 1
LONG_MODE ?= measure

# The benches build with the compiler's light optimization, as sign-off builds them
BENCH_BUILD_CMD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(STALL_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: stall-rate long-frame

# Build once, run each seed, then add the seeds up
stall-rate:
	@mkdir -p $(STALL_OUT)
	@echo "make: slice stall run, $(STALL_EVENTS) events a seed, seeds $(STALL_SEEDS), into $(STALL_OUT)"
	$(BENCH_BUILD_CMD) --top-module qhe_slice_stall_tb -Mdir $(STALL_BENCH_DIR) -o stall_bench \
	  -f tb/slice/qhe_slice_stall_tb.f > $(STALL_OUT)/build.log 2>&1 || { tail -20 $(STALL_OUT)/build.log; exit 1; }
	@printf '%s\n' $(STALL_SEEDS) | xargs -P $(STALL_JOBS) -I{} sh -c \
	  '$(STALL_BENCH_DIR)/stall_bench +events=$(STALL_EVENTS) +frame_events=$(STALL_FRAME_EVENTS) +seed={} \
	   > $(STALL_OUT)/seed{}.log 2>&1; echo "stall: seed {} ended with status $$?"'
	@status=0; \
	for seed in $(STALL_SEEDS); do \
	  log=$(STALL_OUT)/seed$$seed.log; \
	  grep -E '^(stall: [0-9]+ (events|stall)|FIGURE|ERROR)' $$log | sed "s/^/seed $$seed: /"; \
	  tail -5 $$log | grep -q '^BENCH PASS' || { echo "stall: FAIL seed $$seed, see $$log"; status=1; }; \
	done; \
	cat $(foreach seed,$(STALL_SEEDS),$(STALL_OUT)/seed$(seed).log) | awk \
	  '/^FIGURE stall_events / { events += $$3 } /^FIGURE stall_cycles / { stalls += $$3 } \
	   END { if (events > 0) printf "FIGURE stall_cycles_per_event %.3e (%d stall cycles in %d events)\n", \
	         stalls / events, stalls, events }' | tee $(STALL_OUT)/stall.txt; \
	exit $$status

long-frame:
	@mkdir -p $(LONG_OUT)
	@echo "make: engine long frames, $(LONG_FRAMES) from $(LONG_WORDS) words a lane, $(LONG_MODE), into $(LONG_OUT)"
	$(BENCH_BUILD_CMD) --top-module qhe_engine_tb -Mdir $(LONG_BENCH_DIR) -o engine_bench \
	  -f tb/engine/qhe_engine_tb.f > $(LONG_OUT)/build.log 2>&1 || { tail -20 $(LONG_OUT)/build.log; exit 1; }
	@printf '%s\n' $(LONG_SEEDS) | xargs -P $(STALL_JOBS) -I{} sh -c \
	  '$(LONG_BENCH_DIR)/engine_bench +test=long_frame +frame_words=$(LONG_WORDS) +frames=$(LONG_FRAMES) \
	   +growth=$(LONG_GROWTH) $(if $(filter measure,$(LONG_MODE)),+measure) +seed={} +period_ns=1 \
	   > $(LONG_OUT)/seed{}.log 2>&1; echo "long_frame: seed {} ended with status $$?"'
	@status=0; \
	for seed in $(LONG_SEEDS); do \
	  log=$(LONG_OUT)/seed$$seed.log; \
	  grep -E '^(long_frame: frame|FIGURE)|ERROR' $$log | head -40 | sed "s/^/seed $$seed: /"; \
	  tail -5 $$log | grep -q '^BENCH PASS' || { echo "long_frame: FAIL seed $$seed, see $$log"; status=1; }; \
	done; \
	exit $$status

endif
