#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

make_command="${MAKE:-make}"
log_dir="${CI_LOG_DIR:-build/ci}"
signoff_dir="$log_dir/signoff"
mkdir -p "$log_dir" "$signoff_dir"
rm -f "$log_dir"/*.result

# Split the cores between three lanes that run side by side, each bounded by
# one chain of steps: the engine's mutant chain (the mutated design's build,
# then runs that a few long mutants bound), the slice's bench and mutant runs
# after the reference model and the four-state checks, and the slice's layout
# with its checks. The slice's mutant runs gain most from more jobs, so the
# simulation lane takes two shares, the layout lane one, and the engine's lane
# the rest. Every lane takes at least one core.
threads="${CI_THREADS:-15}"
share=$((threads / 5 > 1 ? threads / 5 : 1))
simulation_threads=$((2 * share))
engine_threads=$((threads - 3 * share > 1 ? threads - 3 * share : 1))
echo "ci: $threads threads: $engine_threads for the engine's bench, $simulation_threads for the slice's bench, $share for the layout"

# Print a message whole, so that the lanes' lines do not mix
report() {
  flock "$log_dir/.print.lock" cat
}

# Run one step with its output in a log, and leave its verdict and time in a
# result file. A failed step does not stop the later ones, so that one run
# shows every miss.
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "ci: $(date +%H:%M:%S) $name: $*" | report
  if "$@" > "$log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$log_dir/$name.result"
    echo "ci: $(date +%H:%M:%S) $name: PASS in $((SECONDS - start)) s" | report
  else
    echo "FAIL $((SECONDS - start))" > "$log_dir/$name.result"
    {
      echo "ci: $(date +%H:%M:%S) $name: FAIL in $((SECONDS - start)) s (last lines of $log)"
      tail -25 "$log" | sed 's/^/    /'
    } | report
  fi
}

# Require a file that an earlier step builds, so that a missing one fails the step
require() {
  local file="$1"
  shift
  if [ ! -f "$file" ]; then
    echo "missing $file"
    return 1
  fi
  "$@"
}

# Pin the thread counts of every make call in a lane, the test scripts' own included
lane_threads() {
  export MAKEFLAGS="${MAKEFLAGS:-} SYNTH_THREADS=$1 LAYOUT_THREADS=$1 SCAN_THREADS=$1 XPROP_THREADS=$1 TARGETS_THREADS=$1 SUMMARY_THREADS=$1 LANES_THREADS=$1"
  export TARGETS_THREADS="$1"
}

# Design, bench, coverage and mutants of the engine
engine_lane() {
  lane_threads "$engine_threads"
  step engine_bench signoff run signoff/qhe_engine.toml --only lock,design,bench,coverage,mutants \
    -j "$engine_threads" --out "$signoff_dir/engine_bench"
}

# Reference model, unknowns after reset, then the slice's bench at both lane counts
simulation_lane() {
  lane_threads "$simulation_threads"

  # Check the reference model against the worked examples
  step model "$make_command" model-test

  # Check the collector root's frame summaries against the frame rules
  step summary_order "$make_command" summary-order

  # Check that no control output is unknown after reset, and plant missing resets
  step xprop_slice "$make_command" LEVEL=qhe_slice VIEW=rtl xprop
  step xprop_engine "$make_command" LEVEL=qhe_engine VIEW=rtl xprop
  step xprop_faults bash tests/xprop/unreset.sh build/xprop_unreset

  # Run the slice's design, bench, coverage and mutants
  step slice_bench signoff run signoff/qhe_slice.toml --only lock,design,bench,coverage,mutants \
    -j "$simulation_threads" --out "$signoff_dir/slice_bench"

  # Run the slice's bench list on a slice built with four scan lanes, against that build's update bound
  step slice_4lanes "$make_command" slice-4lanes
}

# Synthesis of both levels, the slice through global placement, and the
# checks of those netlists and layouts, in order
flow_lane() {
  lane_threads "$share"

  # Build the slice through global placement, with the flow's own checks
  step flow "$make_command" ci-flow

  # Check the constraints: the slice on its placed DEF, the top on its synthesized netlist
  step engine_synth "$make_command" synth LEVEL=qhe_engine
  step slice_early require build/qhe_slice/3_gplace.def \
    signoff run signoff/qhe_slice.toml --early build/qhe_slice/3_gplace.def -j "$share" --out "$signoff_dir/slice_early"
  step engine_early require build/qhe_engine/1_synth.v \
    signoff run signoff/qhe_engine.toml --early build/qhe_engine/1_synth.v -j "$share" --out "$signoff_dir/engine_early"

  # Prove the placed netlist equal to the RTL
  step equiv "$make_command" equiv

  # Check the floorplan and scan targets of the placed slice, and plant faults that the check must catch
  step targets require build/qhe_slice/3_gplace.def \
    env LEVEL=qhe_slice DEF_FILE=build/qhe_slice/3_gplace.def FLOW_DIR="$PWD/flow" \
    PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" \
    openroad -no_init -no_splash -threads "$share" -exit scripts/check_targets.tcl
  step target_faults bash tests/targets/planted_faults.sh build/qhe_slice/3_gplace.def

  # Shift through every chain of the placed slice, and break chains that the check must fail
  step scan require build/qhe_slice/3_gplace.v \
    "$make_command" LEVEL=qhe_slice scan-flush SCAN_NETLIST=build/qhe_slice/3_gplace.v
  step scan_faults require build/qhe_slice/3_gplace.v bash tests/scan/broken_chain.sh build/qhe_slice/3_gplace.v
}

steps=(engine_bench model summary_order xprop_slice xprop_engine xprop_faults slice_bench slice_4lanes
  flow engine_synth slice_early engine_early equiv targets target_faults scan scan_faults)

# Start the lanes and wait for all three
engine_lane &
simulation_lane &
flow_lane &
wait

# Count every step, in a fixed order; a step that left no result failed
passed=0
failed=0
failures=()
echo "ci: results"
for name in "${steps[@]}"; do
  verdict="FAIL"
  detail="left no result"
  if [ -f "$log_dir/$name.result" ]; then
    read -r verdict seconds < "$log_dir/$name.result"
    detail="in $seconds s"
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf 'ci:   %-14s %s %s\n' "$name" "$verdict" "$detail"
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
