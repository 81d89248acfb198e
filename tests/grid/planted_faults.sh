#!/usr/bin/env bash
# Planted faults for the judge of the top's drop: each must fail

set -euo pipefail

out="${GRID_CHECK_OUT:-build/qhe_engine/grid_check}"
limits="${GRID_LIMITS:-signoff/qhe_engine.limits.toml}"
summary="$out/ir.txt"
work="$out/faults"
mkdir -p "$work"

if [ ! -f "$summary" ]; then
  echo "grid faults: FAIL no $summary (run make grid-ir-check first)"
  exit 1
fi
python3 scripts/judge_ir.py --limits "$limits" "$summary" > "$work/clean.txt" || {
  echo "grid faults: FAIL the clean summary does not pass"; cat "$work/clean.txt"; exit 1; }
echo "grid faults: clean summary passes: $(cat "$work/clean.txt")"

sed 's/^ir_drop_pct *=.*/ir_drop_pct = 0.05/' "$limits" > "$work/tiny_limit.toml"
grep -v '^ir_drop_pct' "$limits" > "$work/no_limit.toml"
grep -v ' VSS ' "$summary" > "$work/no_vss.txt"
{ cat "$summary"; echo "grid-ir: VDD unreadable"; } > "$work/unparsed.txt"
sed 's/, [0-9.]* %$/, 3.50 %/' "$summary" > "$work/high_drop.txt"

caught=0
missed=0
expect_fail() {
  local name="$1" limit_file="$2" summary_file="$3"
  if python3 scripts/judge_ir.py --limits "$limit_file" "$summary_file" > "$work/$name.out" 2>&1; then
    echo "grid faults: MISSED $name: $(cat "$work/$name.out")"
    missed=$((missed + 1))
  else
    echo "grid faults: caught $name: $(tail -1 "$work/$name.out")"
    caught=$((caught + 1))
  fi
}
expect_fail tiny_limit "$work/tiny_limit.toml" "$summary"
expect_fail no_limit "$work/no_limit.toml" "$summary"
expect_fail no_vss "$limits" "$work/no_vss.txt"
expect_fail unparsed "$limits" "$work/unparsed.txt"
expect_fail high_drop "$limits" "$work/high_drop.txt"
expect_fail no_summary "$limits" "$work/absent.txt"

echo "grid faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
