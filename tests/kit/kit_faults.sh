#!/usr/bin/env bash
# Planted faults for the check of the updated kit

set -euo pipefail

: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
work="${KIT_TEST_DIR:-$(mktemp -d)}"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check() {
  python3 scripts/kit_update.py check --platform "$PLATFORM_DIR" --kit "$1" > "$1.txt" 2>&1
}

# Derive a clean kit, which must pass
echo "kit-test: deriving a clean kit in $work/clean"
python3 scripts/kit_update.py derive --platform "$PLATFORM_DIR" --out "$work/clean" > /dev/null
if check "$work/clean"; then
  echo "kit-test: PASS clean kit passes"
  passed=$((passed + 1))
else
  echo "kit-test: FAIL clean kit fails"
  sed 's/^/    /' "$work/clean.txt"
  exit 1
fi

# Plant a fault in a copy and expect the check to fail with the given line
expect_caught() {
  local name="$1" pattern="$2"
  if check "$work/$name"; then
    echo "kit-test: FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$work/$name.txt"; then
    echo "kit-test: PASS $name: $(grep "$pattern" "$work/$name.txt" | head -1)"
    passed=$((passed + 1))
  else
    echo "kit-test: FAIL $name: failed without '$pattern'"
    sed 's/^/    /' "$work/$name.txt"
    failed=$((failed + 1))
  fi
}

# M2 at 1.08 in the layer RC, in place of 1.12
cp -r "$work/clean" "$work/wrong_factor_rc"
python3 - "$work/wrong_factor_rc/setRC.tcl" "$PLATFORM_DIR/setRC.tcl" <<'PY'
import re, sys
kit = re.search(r"-layer M2 .*-capacitance (\S+)", open(sys.argv[2]).read())[1]
path = sys.argv[1]
text = re.sub(r"(-layer M2 .*-capacitance )\S+", lambda m: m[1] + f"{float(kit) * 1.08:.6E}", open(path).read())
open(path, "w").write(text)
PY
expect_caught wrong_factor_rc "layer RC M2: capacitance scaled by 1.0800"

# M5 at 1.12 in the extraction rules, in place of 1.08
cp -r "$work/clean" "$work/wrong_factor_rules"
python3 - "$work/wrong_factor_rules/rcx_patterns.rules" <<'PY'
import re, sys
path = sys.argv[1]
lines = open(path).read().splitlines()
layer = None
for number, line in enumerate(lines):
    if match := re.match(r"^Metal\s+(\d+)\s+(\w+)", line):
        layer = match[1] if match[2] != "RESOVER" else None
        continue
    fields = line.split()
    if layer == "5" and len(fields) == 4 and re.fullmatch(r"[-0-9.e+ ]+", line.strip()):
        fields[1] = f"{float(fields[1]) * 1.12 / 1.08:.6g}"
        fields[2] = f"{float(fields[2]) * 1.12 / 1.08:.6g}"
        lines[number] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
PY
expect_caught wrong_factor_rules "extraction rules M5: capacitance off its factor"

# Tie cells left out of the banned list, a family of one drive
cp -r "$work/clean" "$work/missing_family"
grep -v '^TIEHIx1_ASAP7_75t_SL ' "$work/clean/banned_cells.txt" > "$work/missing_family/banned_cells.txt"
expect_caught missing_family "family TIEHI: smallest drive not banned"

# The SLVT clock gates left out
cp -r "$work/clean" "$work/missing_sequential"
grep -v '^ICG' "$work/clean/banned_cells.txt" > "$work/missing_sequential/banned_cells.txt"
expect_caught missing_sequential "sequential cells not banned"

# The kit's own SLVT buffer Liberty in place of the pruned one
cp -r "$work/clean" "$work/unpruned_liberty"
for kit_lib in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_*.lib.gz; do
  zcat "$kit_lib" > "$work/unpruned_liberty/lib/$(basename "$kit_lib" .gz)"
done
expect_caught unpruned_liberty "banned cells left in"

echo "kit-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
