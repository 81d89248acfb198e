#!/usr/bin/env bash
# Unknown-value check on RTL with one reset taken out

set -uo pipefail

cd "$(dirname "$0")/../.."
out="${1:-build/xprop_unreset}"
make_command="${MAKE:-make}"
xprop=("$make_command" --no-print-directory -f Makefile xprop VIEW=rtl)

rm -rf "$out"
mkdir -p "$out"
failed=0

# Run the check of one level on a source folder; print its verdict
run_check() {
  local level="$1" source="$2" log="$3"
  mkdir -p "$(dirname "$log")"
  "${xprop[@]}" LEVEL="$level" XPROP_SOURCE="$source" XPROP_OUT="$(dirname "$log")/$(basename "$log" .log)" \
    > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^xprop: (PASS|FAIL)' "$log" | tail -1)
  echo "unreset:   exit $status, ${verdict:-no verdict}"
  grep -E 'UNKNOWN' "$log" | sort -u | sed 's/^/unreset:     /'
  [ "$status" -eq 0 ] && [ "$verdict" = "xprop: PASS" ]
}

# Copy the RTL and make one register hold its value in reset instead of
# clearing, then require the check to fail on every level named. Only a
# failure on an unknown handshake output counts, not a run that cannot start.
mutant() {
  local name="$1" file="$2" register="$3"
  shift 3
  local source="$out/$name/source"
  mkdir -p "$source/tb"
  cp -r rtl "$source/rtl"
  cp -r tb/cells "$source/tb/cells"
  sed -i "s/^\( *\)$register\( *\)<= 1'b0;/\1$register\2<= $register;/" "$source/$file"
  local changed
  changed=$(diff "$file" "$source/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "unreset: FAIL the edit of $register in $file changed $changed lines, not 1"
    failed=1
    return
  fi
  echo "unreset: $name: $file with the reset of $register taken out"
  diff "$file" "$source/$file" | grep '^[<>]' | sed 's/^/unreset:   /'
  for level in "$@"; do
    echo "unreset: $name on $level, which must fail"
    if run_check "$level" "$source" "$out/$name/$level.log"; then
      echo "unreset: FAIL the check passed on $name at $level"
      failed=1
    elif ! grep -qE '^xprop: FAIL [a-z_0-9.]*(ready|valid) at [0-9.]+ ns' "$out/$name/$level.log"; then
      echo "unreset: FAIL the check of $name at $level failed without naming an unknown output"
      failed=1
    fi
  done
}

# The slice's update window gates both ready outputs; the engine's output
# valid is held while dp_ready is low, as it is through the power-up reset
mutant slice_update_window rtl/slice/qhe_slice_input.sv update_active_q qhe_slice qhe_engine
mutant engine_output_valid rtl/engine/qhe_output_stage.sv dp_valid_q qhe_engine

# The same check on the clean RTL must pass
for level in qhe_slice qhe_engine; do
  echo "unreset: clean RTL on $level, which must pass"
  if ! run_check "$level" . "$out/clean/$level.log"; then
    echo "unreset: FAIL the check does not pass on the clean RTL of $level"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unreset: FAIL"
  exit 1
fi
echo "unreset: PASS"
