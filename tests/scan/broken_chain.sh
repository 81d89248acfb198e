#!/usr/bin/env bash
# Broken scan chains that the scan shift check must fail

set -euo pipefail

root="$(realpath "$(dirname "$0")/../..")"
netlist="$(realpath -m "${1:-$root/build/qhe_slice/7_final.v}")"
record="$(realpath -m "${2:-$root/build/qhe_slice/3_scan_chains.txt}")"
make_command="${MAKE:-make}"
cd "$root"

for file in "$netlist" "$record"; do
  if [ ! -f "$file" ]; then
    echo "broken: FAIL missing $file"
    exit 1
  fi
done
if [ -n "${SCAN_TEST_DIR:-}" ]; then
  work="$SCAN_TEST_DIR"
  mkdir -p "$work"
else
  work="$(mktemp -d)"
  trap 'rm -rf "$work"' EXIT
fi

passed=0
failed=0

# Run the whole check, trace and simulation, on one netlist and record
check() {
  local name="$1" netlist_copy="$2" record_copy="$3"
  "$make_command" --no-print-directory -f Makefile LEVEL=qhe_slice \
    SCAN_NETLIST="$netlist_copy" SCAN_RECORD="$record_copy" SCAN_OUT="$work/$name" scan-flush \
    > "$work/$name.log" 2>&1
}

expect_pass() {
  local name="$1" netlist_copy="$2" record_copy="$3"
  echo "broken: $name"
  if check "$name" "$netlist_copy" "$record_copy" && tail -1 "$work/$name.log" | grep -q '^scan: PASS 8 chains$'; then
    echo "broken: PASS $name: $(tail -1 "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "broken: FAIL $name: the clean copy does not pass: $(grep '^scan: ' "$work/$name.log" | tail -1)"
    failed=$((failed + 1))
  fi
}

# Expect the check to fail, for the reason given and, where asked, in the simulation too
expect_caught() {
  local name="$1" reason="$2" simulation="$3" netlist_copy="$4" record_copy="$5"
  echo "broken: $name"
  if check "$name" "$netlist_copy" "$record_copy"; then
    echo "broken: FAIL $name: the check passed: $(tail -1 "$work/$name.log")"
    failed=$((failed + 1))
    return
  fi
  if ! grep -q '^scan: FAIL' "$work/$name.log"; then
    echo "broken: FAIL $name: the check stopped without its verdict"
    failed=$((failed + 1))
    return
  fi
  if ! grep -Eq "$reason" "$work/$name.log"; then
    echo "broken: FAIL $name: no line matches '$reason'"
    failed=$((failed + 1))
    return
  fi
  if [ "$simulation" = yes ] && ! grep -q '^scan_sim: chain .* FAIL' "$work/$name/sim.log" 2>/dev/null; then
    echo "broken: FAIL $name: the simulation did not fail a chain"
    failed=$((failed + 1))
    return
  fi
  echo "broken: PASS $name: $(grep -E "$reason" "$work/$name.log" | head -1 | cut -c1-200)"
  if [ "$simulation" = yes ]; then
    echo "broken:   $(grep '^scan_sim: chain .* FAIL' "$work/$name/sim.log" | head -1 | cut -c1-200)"
  fi
  passed=$((passed + 1))
}

# Write a copy of the netlist with one edit
edit() {
  python3 - "$netlist" "$record" "$@" <<'EOF'
import re
import sys

netlist, record, mode, out = sys.argv[1:5]
text = open(netlist).read()
chains = {}
for line in open(record):
    chain, name = line.split()
    chains.setdefault(int(chain), []).append(name.replace("\\", ""))


def instance(name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " ")
    if start < 0:
        sys.exit(f"no instance {name}")
    end = text.find(");", start)
    return start, end + 2


def pin_net(span, pin):
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[span[0]:span[1]])
    return found.group(1), span[0] + found.start(1), span[0] + found.end(1)


def tie_net():
    return re.search(r"TIELOx1_ASAP7_75t_L \S+\s+\(\.L\(([^)]*)\)\)", text).group(1)


if mode == "cut":
    # Tie the scan input of the flop at position 200 of chain 3 low
    _, start, end = pin_net(instance(chains[3][200]), "SI")
    text = text[:start] + tie_net() + text[end:]
elif mode == "swap":
    # Swap the scan inputs of position 100 of chain 2 and position 300 of chain 5
    first = pin_net(instance(chains[2][100]), "SI")
    second = pin_net(instance(chains[5][300]), "SI")
    low, high = sorted([first, second], key=lambda item: item[1])
    text = text[:low[1]] + high[0] + text[low[2]:high[1]] + low[0] + text[high[2]:]
elif mode == "gate":
    # Tie the test enable of the record output's clock gate low
    span = instance("u_export.u_out_gate.u_icg")
    _, start, end = pin_net(span, "SE")
    text = text[:start] + tie_net() + text[end:]
open(out, "w").write(text)
EOF
}

cp "$netlist" "$work/clean.v"
cp "$record" "$work/clean_chains.txt"
expect_pass clean "$work/clean.v" "$work/clean_chains.txt"

# Cut one link of chain 3
edit cut "$work/cut.v"
expect_caught cut_link 'scan: FAIL .*scan inputs not traced' no "$work/cut.v" "$work/clean_chains.txt"

# Swap two scan inputs between chains 2 and 5
edit swap "$work/swap.v"
expect_caught swapped_inputs 'scan: FAIL chain [25] from scan_in\[[25]\] ends at .*, which drives scan_out\[[25]\]' no \
  "$work/swap.v" "$work/clean_chains.txt"

# Leave one flop of chain 4 out of the record
awk '$1 == 4 && ++count == 11 { next } { print }' "$record" > "$work/short_chains.txt"
expect_caught record_length 'scan: chain 4 .*FAIL .*record chain 4 lists 699 flops, the netlist has 700' no \
  "$work/clean.v" "$work/short_chains.txt"

# Put a behavioural line into the netlist
awk '{ print } /^ *wire / && !done { print "  always @(posedge core_clk) held <= core_rst_n;"; done = 1 }' "$netlist" \
  > "$work/unparsed.v"
expect_caught unparsed_line 'scan: FAIL .*unparsed.v:[0-9]+: ' no "$work/unparsed.v" "$work/clean_chains.txt"

# Swap the order of two neighbouring flops of chain 6 in the record
awk '$1 == 6 && ++count == 41 { held = $0; next } { print } held != "" { print held; held = "" }' "$record" \
  > "$work/order_chains.txt"
expect_caught record_order 'scan: chain 6 .*FAIL .*record chain 6 differs at position 40' no \
  "$work/clean.v" "$work/order_chains.txt"

# Stop the clock gate of the record registers in shift
edit gate "$work/gate.v"
expect_caught gate_enable 'scan: miss .*clock gates with a test enable not on scan_en' yes "$work/gate.v" "$work/clean_chains.txt"

echo "broken: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
