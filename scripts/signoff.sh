#!/usr/bin/env bash
# Sign-off of both levels, with the project's own checks

set -uo pipefail

make_command="${MAKE:-make}"
jobs="${SIGNOFF_JOBS:-6}"
log_dir="${SIGNOFF_LOG_DIR:-build/signoff_logs}"
levels="${SIGNOFF_LEVELS:-qhe_slice qhe_engine}"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Run one step with its output in a log and count it; a failed step does not stop the later ones
step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  echo "signoff: $(date +%H:%M:%S) $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "signoff: $(date +%H:%M:%S) $name: PASS"
    passed=$((passed + 1))
  else
    echo "signoff: $(date +%H:%M:%S) $name: FAIL (last lines of $log)"
    tail -15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
  grep -E '^(SIGNOFF|scan: (PASS|FAIL)|xprop: (PASS|FAIL)|targets: (PASS|FAIL) [0-9]|clocks: (PASS|FAIL) [0-9]|flat: (PASS|FAIL)|power-ir: (PASS|FAIL))' "$log" \
    | sed 's/^/    /' || true
}

for level in $levels; do
  # Layout to GDS, and the views the next level and the hand-off take
  step "${level}_layout" "$make_command" LEVEL="$level" gds
  if [ "$level" = qhe_slice ]; then
    step "${level}_views" "$make_command" views
  fi
  step "${level}_handoff" "$make_command" LEVEL="$level" handoff

  # The sign-off command, every check
  step "${level}_signoff" signoff run "signoff/$level.toml" -j "$jobs"

  # Own checks: scan shift, four-state reset, targets and clocks of the final layout
  step "${level}_scan" "$make_command" LEVEL="$level" scan-flush
  step "${level}_xprop_rtl" "$make_command" LEVEL="$level" VIEW=rtl xprop
  step "${level}_xprop_netlist" "$make_command" LEVEL="$level" VIEW=netlist xprop
  step "${level}_targets" "$make_command" LEVEL="$level" targets
  step "${level}_clocks" "$make_command" LEVEL="$level" clock-checks

  # Power and IR drop of the slice, which the sign-off command cannot judge
  # on the SRAMs' power of 0.0 mW in the locked limits
  if [ "$level" = qhe_slice ]; then
    step "${level}_power_ir" "$make_command" LEVEL="$level" power-ir
  fi
done

# Flat timing of the top with the slices' own netlists and parasitics
case " $levels " in
  *" qhe_engine "*) step flat_timing "$make_command" flat-timing ;;
esac

# Kit update ECO of each level on its frozen layout, then its own targets
# and the sign-off command on the updated kit
step kit_update "$make_command" kit-update
for level in $levels; do
  step "${level}_eco" "$make_command" LEVEL="$level" kit-eco
  step "${level}_eco_targets" "$make_command" LEVEL="$level" kit-eco-check
  step "${level}_eco_signoff" signoff run "signoff/${level}_eco.toml" -j "$jobs"
  step "${level}_eco_handoff" "$make_command" LEVEL="$level" STATE=eco handoff
done

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
