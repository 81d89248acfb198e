#!/usr/bin/env bash
# Planted faults for the check of an ECO layout against the frozen one

set -euo pipefail

for name in FROZEN_DEF ECO_DEF BANNED; do
  if [ -z "${!name:-}" ] || [ ! -f "${!name}" ]; then
    echo "eco-test: FAIL $name is not set or missing: ${!name:-}"
    exit 1
  fi
done
work="${ECO_TEST_DIR:-$(mktemp -d)}"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check() {
  python3 scripts/check_eco.py --frozen "$FROZEN_DEF" --eco "$1" --banned "$BANNED" > "$2" 2>&1
}

# The ECO layout as made must pass
echo "eco-test: clean check of $ECO_DEF"
if check "$ECO_DEF" "$work/clean.txt"; then
  echo "eco-test: PASS clean layout passes"
  passed=$((passed + 1))
else
  echo "eco-test: FAIL clean layout fails"
  grep 'FAIL' "$work/clean.txt" | sed 's/^/    /'
  exit 1
fi

# Plant a fault in a copy and expect the named target to fail
expect_caught() {
  local name="$1" target="$2"
  if check "$work/$name.def" "$work/$name.txt"; then
    echo "eco-test: FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^eco: FAIL $target:" "$work/$name.txt"; then
    echo "eco-test: PASS $name: $(grep "^eco: FAIL $target:" "$work/$name.txt")"
    passed=$((passed + 1))
  else
    echo "eco-test: FAIL $name: '$target' was not failed"
    grep 'FAIL' "$work/$name.txt" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# One LVT inverter made its banned SLVT twin of the smallest drive
awk '/^COMPONENTS/ { inside = 1 } inside && !done && $3 ~ /^INVx[0-9]+_ASAP7_75t_L$/ { $3 = "INVxp33_ASAP7_75t_SL"; done = 1 } { print }' \
  "$ECO_DEF" > "$work/banned_cell.def"
expect_caught banned_cell banned_instances

# The first pin placed 2 um further along its edge
awk '/^PINS/ { inside = 1 } inside && !done && /PLACED \(/ { match($0, /PLACED \( [-0-9]+/); x = substr($0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [-0-9]+/, "PLACED ( " x + 2000); done = 1 } { print }' \
  "$ECO_DEF" > "$work/moved_pin.def"
expect_caught moved_pin pins

# Two pins of one edge swapped, so that their order changes
python3 - "$ECO_DEF" "$work/swapped_pins.def" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
inside = False
by_row = {}
for number, line in enumerate(lines):
    if line.startswith("PINS"):
        inside = True
    elif line.startswith("END PINS"):
        break
    elif inside and (match := re.search(r"PLACED \( ([-0-9]+) ([-0-9]+) \)", line)):
        by_row.setdefault(match[2], []).append((number, match[1]))
pair = next(row for row in by_row.values() if len({x for _, x in row}) > 1)
(first, first_x), (second, second_x) = pair[0], next(entry for entry in pair if entry[1] != pair[0][1])
lines[first] = lines[first].replace(f"PLACED ( {first_x} ", f"PLACED ( {second_x} ")
lines[second] = lines[second].replace(f"PLACED ( {second_x} ", f"PLACED ( {first_x} ")
open(sys.argv[2], "w").write("\n".join(lines))
PY
expect_caught swapped_pins pin_order

echo "eco-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
