#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

make_command="${MAKE:-make}"
jobs="${CI_JOBS:-8}"
log_dir="${CI_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Run one step with its output in a log and count it. A failed step does not stop the later ones, so
# that one run shows every miss.
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  echo "ci: $(date +%H:%M:%S) $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "ci: $(date +%H:%M:%S) $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci: $(date +%H:%M:%S) $name: FAIL (last lines of $log)"
    tail -25 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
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

# Reference model against the worked examples
step model "$make_command" model-test

# Design, bench, coverage and mutants of each level
step slice_bench signoff run signoff/qhe_slice.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step engine_bench signoff run signoff/qhe_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs"

# Slice through global placement, with the flow's own checks
step flow "$make_command" ci-flow

# Constraints of each level: the slice on its placed DEF, the top on its synthesized netlist
step engine_synth "$make_command" synth LEVEL=qhe_engine
step slice_early require build/qhe_slice/3_gplace.def \
  signoff run signoff/qhe_slice.toml --early build/qhe_slice/3_gplace.def -j "$jobs"
step engine_early require build/qhe_engine/1_synth.v \
  signoff run signoff/qhe_engine.toml --early build/qhe_engine/1_synth.v -j "$jobs"

# Equivalence of the placed netlist with the RTL
step equiv "$make_command" equiv

# Floorplan and scan targets of the placed slice, and the planted faults that the check must catch
step targets require build/qhe_slice/3_gplace.def \
  env LEVEL=qhe_slice DEF_FILE=build/qhe_slice/3_gplace.def FLOW_DIR="$PWD/flow" \
  PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_targets.tcl
step target_faults bash tests/targets/planted_faults.sh build/qhe_slice/3_gplace.def

# Scan shift through every chain of the placed slice, and the broken chains the check must fail
step scan require build/qhe_slice/3_gplace.v \
  "$make_command" LEVEL=qhe_slice scan-flush SCAN_NETLIST=build/qhe_slice/3_gplace.v
step scan_faults require build/qhe_slice/3_gplace.v bash tests/scan/broken_chain.sh build/qhe_slice/3_gplace.v

# No control output unknown after reset, on the RTL of each level, and the missing resets the check must catch
step xprop_slice "$make_command" LEVEL=qhe_slice VIEW=rtl xprop
step xprop_engine "$make_command" LEVEL=qhe_engine VIEW=rtl xprop
step xprop_faults bash tests/xprop/unreset.sh build/xprop_unreset

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
