#!/usr/bin/env bash
# Flat timing check on a shortened clock and on missing slice parasitics

set -uo pipefail

cd "$(dirname "$0")/../.."
out="${FLAT_TEST_OUT:-build/qhe_engine/flat_test}"
mkdir -p "$out"
rm -rf "$out/clean" "$out/tight_clock" "$out/slice_spef_one_net" "$out/slice_spef_cut"
passed=0
failed=0

# Run the check on functional mode at the slow corner alone, in a folder of
# its own; extra make arguments (BUILD, HANDOFF_ROOT, STATE) come from the
# command line, and the test's own settings follow them so that they win
flat_check() {
  local name="$1"
  shift
  echo "flat test: $name"
  make -f Makefile flat-timing "${make_args[@]}" FLAT_MODES=func FLAT_CORNERS=slow FLAT_COMPARE=0 \
    FLAT_OUT="$out/$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep '^flat: ' "$out/$name.log" | sed 's/^/    /'
  return $status
}

expect_fail() {
  local name="$1" reason="$2"
  shift 2
  if flat_check "$name" "$@"; then
    echo "flat test: FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^flat: FAIL .*$reason" "$out/$name.log"; then
    echo "flat test: PASS $name: failed on '$reason'"
    passed=$((passed + 1))
  else
    echo "flat test: FAIL $name: failed, but not on '$reason' (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

make_args=("$@")

# Pass the clean inputs once, so that a failure below comes from the fault
if flat_check clean; then
  echo "flat test: PASS clean"
  passed=$((passed + 1))
else
  echo "flat test: FAIL clean: the unchanged inputs do not pass (see $out/clean.log)"
  failed=$((failed + 1))
fi

# Cut the core clock from 1000 to 800 ps, far more than the setup slack that
# the layouts keep
sed 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 800 /' \
  sdc/qhe_engine.func.sdc > "$out/tight.sdc"
if grep -q '^create_clock -name core_clk -period 800 ' "$out/tight.sdc"; then
  expect_fail tight_clock "func_slow setup all slack -" FLAT_SDC_func="$out/tight.sdc"
else
  echo "flat test: FAIL tight_clock: no core_clk period of 1000 ps to cut"
  failed=$((failed + 1))
fi

# Give the slices a parasitics file that keeps its first net alone, and one
# cut off after its header, which the reader refuses
slice_spef="$(make -s -f Makefile "${make_args[@]}" --eval 'print-spef: ; @echo $(call flat_spef,SLICE,slow)' print-spef)"
if [ -f "$slice_spef" ]; then
  awk '/^\*D_NET/ { nets++ } { print } nets == 1 && /^\*END/ { exit }' "$slice_spef" > "$out/one_net.spef"
  expect_fail slice_spef_one_net "unannotated is [1-9][0-9]* in func_slow.txt" FLAT_SLICE_SPEF="$out/one_net.spef"
  sed '/^\*D_NET/,$d' "$slice_spef" > "$out/no_nets.spef"
  expect_fail slice_spef_cut "missing report func_slow.txt" FLAT_SLICE_SPEF="$out/no_nets.spef"
else
  echo "flat test: FAIL slice parasitics: none at '$slice_spef'"
  failed=$((failed + 1))
fi

echo "flat test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
