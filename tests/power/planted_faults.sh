#!/usr/bin/env bash
# Planted faults for the slice's power and drop check

set -euo pipefail

build="${BUILD:-build}"
level="${LEVEL:-qhe_slice}"
make_command="${MAKE:-make}"
threads="${POWER_THREADS:-1}"
def="$build/$level/7_final.def"
limits="signoff/$level.limits.toml"
clean_log="$build/$level/power_ir/power_ir.log"
work="${FAULT_DIR:-$(mktemp -d)}"
mkdir -p "$work"

for file in "$def" "$limits" "$clean_log"; do
  if [ ! -f "$file" ]; then
    echo "power faults: FAIL no $file (run make power-ir LEVEL=$level first)"
    exit 1
  fi
done
if ! grep -q '^power-ir: PASS power' "$clean_log"; then
  echo "power faults: FAIL the clean layout does not pass in $clean_log"
  exit 1
fi
echo "power faults: clean layout passes: $(grep '^power-ir: PASS power' "$clean_log")"

# Run the check on copies of its inputs, in the background
run() {
  local name="$1" design="$2" limit_file="$3"
  "$make_command" --no-print-directory power-ir LEVEL="$level" BUILD="$build" POWER_THREADS="$threads" \
    POWER_DESIGN="$design" POWER_LIMITS="$limit_file" POWER_OUT="$work/$name" > "$work/$name.txt" 2>&1 || true
}

# Drop the limit
grep -v '^ir_drop_pct' "$limits" > "$work/no_limit.toml"

# Make the limit tiny
sed 's/^ir_drop_pct *=.*/ir_drop_pct = 0.05/' "$limits" > "$work/tiny_limit.toml"

# Cut the VDD straps on M6 and their vias down to M5, keeping the pins
awk '/^    - VDD /{net = 1} /^    - VSS /{net = 0}
  net && /^ *NEW M6 / {next}
  net && /^ *NEW M5 0 .* via5_6_/ {next}
  {print}' "$def" > "$work/no_straps.def"
echo "power faults: cut $(( $(wc -l < "$def") - $(wc -l < "$work/no_straps.def") )) VDD strap and via lines"

# Move the VDD pins off M6
awk '/^    - VDD \+ NET/{pin = 1} /^    - VSS \+ NET/{pin = 0} pin {sub(/LAYER M6/, "LAYER M5")} {print}' "$def" > "$work/pins_off_m6.def"

echo "power faults: running four planted faults"
run no_limit "$def" "$work/no_limit.toml" &
run pins_off_m6 "$work/pins_off_m6.def" "$limits" &
wait
run tiny_limit "$def" "$work/tiny_limit.toml" &
run no_straps "$work/no_straps.def" "$limits" &
wait

# Expect each fault to end in the check's failure, for the named reason
passed=0
failed=0
expect() {
  local name="$1" reason="$2"
  if grep -q "^power-ir: FAIL .*$reason" "$work/$name.txt" && ! grep -q '^power-ir: PASS power' "$work/$name.txt"; then
    echo "power faults: PASS $name: $(grep '^power-ir: FAIL' "$work/$name.txt" | head -1)"
    passed=$((passed + 1))
  else
    echo "power faults: FAIL $name: no failure for '$reason', see $work/$name.txt"
    grep '^power-ir:' "$work/$name.txt" || true
    failed=$((failed + 1))
  fi
}
expect no_limit "no ir_drop_pct"
expect pins_off_m6 "VDD has no M6 pin"
expect tiny_limit "VDD drop .* over 0.05 %"
expect no_straps "analyze_power_grid on VDD"

echo "power faults: $passed caught, $failed missed"
[ "$failed" -eq 0 ]
