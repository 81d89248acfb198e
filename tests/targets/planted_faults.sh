#!/usr/bin/env bash
# Planted faults for the floorplan and scan target check

set -euo pipefail

def_file="${1:-build/qhe_slice/3_gplace.def}"
: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export PLATFORM_DIR
export FLOW_DIR="$PWD/flow"
export LEVEL=qhe_slice
export CHECK_STAGE="${CHECK_STAGE:-gplace}"

if [ ! -f "$def_file" ]; then
  echo "faults: FAIL no placed DEF at $def_file"
  exit 1
fi
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

check() {
  DEF_FILE="$1" openroad -no_init -no_splash -threads "${TARGETS_THREADS:-4}" -exit scripts/check_targets.tcl 2>&1 | grep '^targets:' || true
}

# Run the check on the clean copy once
cp "$def_file" "$work/3_gplace.def"
check "$work/3_gplace.def" > "$work/clean.txt"

passed=0
failed=0

# Expect a fault planted in a copy of the DEF to turn one passing target into a failing one
expect_caught() {
  local name="$1" target="$2" file="$3"
  echo "faults: $name"
  if ! grep -q "^targets: PASS $target:" "$work/clean.txt"; then
    echo "faults: FAIL $name: the clean copy does not pass '$target'"
    failed=$((failed + 1))
    return
  fi
  check "$file" > "$work/$name.txt"
  if grep -q "^targets: FAIL $target:" "$work/$name.txt"; then
    echo "faults: PASS $name: $(grep "^targets: FAIL $target:" "$work/$name.txt" | head -1)"
    passed=$((passed + 1))
  else
    echo "faults: FAIL $name: '$target' was not failed"
    failed=$((failed + 1))
  fi
}

# Move the scan enable pin to the north edge
height="$(sed -n 's/^DIEAREA ( [0-9-]* [0-9-]* ) ( [0-9-]* \([0-9-]*\) ) ;/\1/p' "$work/3_gplace.def")"
awk -v top="$height" '
  /^ *- scan_en \+ NET/ { moving = 1 }
  moving && /\+ PLACED/ {
    match($0, /\( [0-9-]+ [0-9-]+ \)/)
    split(substr($0, RSTART, RLENGTH), place, " ")
    sub(/\( [0-9-]+ [0-9-]+ \) N/, "( " place[2] " " top - 42 " ) S")
    moving = 0
  }
  { print }' "$work/3_gplace.def" > "$work/pin_north.def"
expect_caught pin_north "pin sides" "$work/pin_north.def"

# Turn one bank SRAM by 90 degrees
awk '
  !done && / fakeram_256x64 \+ FIXED/ { sub(/\) (N|FN|S|FS) ;/, ") W ;"); done = 1 }
  { print }' "$work/3_gplace.def" > "$work/macro_turned.def"
expect_caught macro_turned "macro orientation" "$work/macro_turned.def"

# End chain 0 on a synchronizer first stage by renaming the flop that drives scan_out[0]
last_flop="$(awk '
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets { entry = entry " " $0 }
  nets && /;[[:space:]]*$/ {
    if (index(entry, "( PIN scan_out[0] )") && match(entry, /\( [^ ]+ QN \)/)) {
      split(substr(entry, RSTART, RLENGTH), part, " ")
      print part[2]
    }
    entry = ""
  }' "$work/3_gplace.def" | head -1)"
if [ -n "$last_flop" ]; then
  OLD="$last_flop " NEW="u_sync.stage1_q_planted " awk '
    { while ((at = index($0, ENVIRON["OLD"])) > 0) $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"])) }
    { print }' "$work/3_gplace.def" > "$work/chain_end.def"
  expect_caught chain_end "scan chain structure" "$work/chain_end.def"
else
  echo "faults: FAIL chain_end: no flop drives scan_out[0] in $def_file"
  failed=$((failed + 1))
fi

echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
