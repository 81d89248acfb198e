#!/usr/bin/env bash
# Sign-off of both levels and of their kit update ECOs, with the project's
# own checks.
#
# The layouts are built first, in order, since each needs the one before it
# (the top the slice's views, each ECO its frozen layout, the top's ECO the
# slice's). The sign-off runs follow with pinned job counts, the slice's two
# side by side and then the top's two, beside a lane with the hand-off views
# and the own checks. A failed step does not stop the later ones; the steps
# that need its output fail in turn and are counted.

set -uo pipefail

make_command="${MAKE:-make}"
top_jobs="${SIGNOFF_TOP_JOBS:-14}"
slice_jobs="${SIGNOFF_SLICE_JOBS:-6}"
log_dir="${SIGNOFF_LOG_DIR:-build/signoff_logs}"
levels="${SIGNOFF_LEVELS:-qhe_slice qhe_engine}"
# Configurations whose figures the run writes to runs/signoff.csv in place of
# comparing them (after a change that moves them)
record="${SIGNOFF_RECORD:-}"
# --release judges every run by the release bars, where nothing may be open;
# a release run compares every figure with its record and records none
release=0
for arg in "$@"; do
  case "$arg" in
    --release) release=1 ;;
    *) echo "signoff: unknown option $arg" >&2; exit 2 ;;
  esac
done
if [ "$release" = 1 ] && [ -n "$record" ]; then
  echo "signoff: a release run records no figures; leave SIGNOFF_RECORD unset" >&2
  exit 2
fi
rm -rf "$log_dir"
mkdir -p "$log_dir"

has_level() {
  case " $levels " in *" $1 "*) return 0 ;; esac
  return 1
}

# Run one step with its output in a log, and write PASS or FAIL to its
# result file
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  echo "signoff: $(date +%H:%M:%S) $name: $*"
  if "$@" > "$log" 2>&1; then
    echo PASS > "$log_dir/$name.result"
    echo "signoff: $(date +%H:%M:%S) $name: PASS"
  else
    echo FAIL > "$log_dir/$name.result"
    echo "signoff: $(date +%H:%M:%S) $name: FAIL (last lines of $log)"
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -E '^(SIGNOFF|grid-ir: (PASS|FAIL)|scan: (PASS|FAIL)|xprop: (PASS|FAIL)|targets: (PASS|FAIL) [0-9]|clocks: (PASS|FAIL) [0-9]|flat: (PASS|FAIL)|power-ir: (PASS|FAIL)|kit-eco-check: (PASS|FAIL))' "$log" \
    | sed "s/^/    $name: /" || true
}

# Layouts to GDS, the slice's views for the top, and the ECOs on the updated kit
for level in $levels; do
  step "${level}_layout" "$make_command" LEVEL="$level" gds
  if [ "$level" = qhe_slice ]; then
    step "${level}_views" "$make_command" views
  fi
done
step kit_update "$make_command" kit-update
for level in $levels; do
  step "${level}_eco" "$make_command" LEVEL="$level" kit-eco
done

# Each sign-off run in a lane of its own
lane_signoff() {
  local level="$1" jobs="$2" flags=()
  case " $record " in *" $level "*) flags=(--record) ;; esac
  if [ "$release" = 1 ]; then
    flags=(--release)
  fi
  step "${level}_signoff" signoff run "signoff/$level.toml" -j "$jobs" "${flags[@]}"
}
# A top's level check reads the slice's report when the top's run starts,
# so the slice runs come first. A top's run held about 20 GB on 12 jobs and
# a slice's 5 GB, and four runs side by side overran the 47 GB of the
# machine, so the top's two runs follow one another on every core
pids=()
(
  if has_level qhe_slice; then
    lane_signoff qhe_slice "$slice_jobs" &
    lane_signoff qhe_slice_eco "$slice_jobs" &
    wait
  fi
  if has_level qhe_engine; then
    lane_signoff qhe_engine "$top_jobs"
    lane_signoff qhe_engine_eco "$top_jobs"
  fi
) &
pids+=($!)

# Hand-off views and own checks: scan shift, four-state reset, targets,
# clocks, the slice's power and IR drop at a flat activity (a cross-check of
# the sign-off command's, which runs the bench's workload), flat timing of
# the top with the slices' own netlists and parasitics, the top's IR drop
# with every slice at the own check's power (a cross-check of the sign-off
# command's, which takes each slice's power from its own run), and each
# ECO's targets
lane_own() {
  local level
  for level in $levels; do
    step "${level}_handoff" "$make_command" LEVEL="$level" handoff
    step "${level}_scan" "$make_command" LEVEL="$level" scan-flush
    step "${level}_xprop_rtl" "$make_command" LEVEL="$level" VIEW=rtl xprop
    step "${level}_xprop_netlist" "$make_command" LEVEL="$level" VIEW=netlist xprop
    step "${level}_targets" "$make_command" LEVEL="$level" targets
    step "${level}_clocks" "$make_command" LEVEL="$level" clock-checks
    if [ "$level" = qhe_slice ]; then
      step "${level}_power_ir" "$make_command" LEVEL="$level" power-ir
    fi
  done
  if has_level qhe_engine; then
    step flat_timing "$make_command" flat-timing
    step qhe_engine_grid_ir "$make_command" grid-ir-check
  fi
  for level in $levels; do
    step "${level}_eco_targets" "$make_command" LEVEL="$level" kit-eco-check
    step "${level}_eco_handoff" "$make_command" LEVEL="$level" STATE=eco handoff
  done
}
lane_own &
pids+=($!)
wait "${pids[@]}"

# Count the steps; a step without a result is a failure
passed=0
failed=0
failures=()
for log in "$log_dir"/*.log; do
  name=$(basename "$log" .log)
  if [ "$(cat "$log_dir/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "signoff: verdicts$([ "$release" = 1 ] && echo " under the release bars")"
grep -H '^SIGNOFF' "$log_dir"/*_signoff.log | sed 's/^/    /' || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
