#!/usr/bin/env bash
# Planted faults for the target and clock checks of the finished layouts

set -euo pipefail

build="${BUILD:-build}"
: "${PLATFORM_DIR:=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export PLATFORM_DIR
export FLOW_DIR="$PWD/flow"
export SLICE_VIEWS="${SLICE_VIEWS:-$build/qhe_slice/views}"
export CHECK_STAGE=final
make_command="${MAKE:-make}"
levels="${FAULT_LEVELS:-qhe_slice qhe_engine}"
threads="${TARGETS_THREADS:-4}"

for level in $levels; do
  for file in "$build/$level/7_final.def" "$build/$level/3_gplace.def"; do
    if [ ! -f "$file" ]; then
      echo "faults: FAIL no layout $file"
      exit 1
    fi
  done
done
if [ -n "${FAULT_DIR:-}" ]; then
  work="$FAULT_DIR"
  mkdir -p "$work"
else
  work="$(mktemp -d)"
  trap 'rm -rf "$work"' EXIT
fi

passed=0
failed=0

# Run the target check on a DEF of a level, with the level's own placed DEF for the start unless given
check() {
  local level="$1" def="$2" start="${3:-$build/$1/3_gplace.def}"
  LEVEL="$level" DEF_FILE="$def" START_DEF_FILE="$start" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/check_targets.tcl 2>&1 | grep '^targets:' || true
}

# Expect a fault planted in a copy to turn one passing target into a failing one
expect_caught() {
  local level="$1" name="$2" target="$3" file="$4" start="${5:-}"
  echo "faults: $level $name"
  if ! grep -q "^targets: PASS $target:" "$work/clean_$level.txt"; then
    echo "faults: FAIL $name: the clean layout does not pass '$target'"
    failed=$((failed + 1))
    return
  fi
  check "$level" "$file" $start > "$work/$name.txt"
  if grep -q "^targets: FAIL $target:" "$work/$name.txt"; then
    echo "faults: PASS $name: $(grep "^targets: FAIL $target:" "$work/$name.txt" | head -1)"
    passed=$((passed + 1))
  else
    echo "faults: FAIL $name: '$target' was not failed"
    failed=$((failed + 1))
  fi
}

# Insert lines after the first line that matches a pattern inside one DEF section
insert_after() {
  local section="$1" pattern="$2" text="$3" input="$4" output="$5"
  SECTION="$section" PATTERN="$pattern" TEXT="$text" awk '
    $1 == ENVIRON["SECTION"] { inside = 1 }
    $1 == "END" && $2 == ENVIRON["SECTION"] { inside = 0 }
    { print }
    inside && !done && $0 ~ ENVIRON["PATTERN"] { print ENVIRON["TEXT"]; done = 1 }
    END { if (!done) exit 1 }' "$input" > "$output"
}

# Replace the first match of a pattern on the first line that holds a marker
replace_on() {
  local marker="$1" pattern="$2" text="$3" input="$4" output="$5"
  MARKER="$marker" PATTERN="$pattern" TEXT="$text" awk '
    !done && index($0, ENVIRON["MARKER"]) { if (sub(ENVIRON["PATTERN"], ENVIRON["TEXT"])) done = 1 }
    { print }
    END { if (!done) exit 1 }' "$input" > "$output"
}

# Take every spare cell out of a DEF, with its pins on the nets and its
# place in the groups of the regions
drop_spares() {
  local input="$1" output="$2" count
  count="$(awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $1 == "-" && $2 ~ /^spare_/ { n++ } END { print n + 0 }' "$input")"
  awk -v removed="$count" '
    /^COMPONENTS/ { inside = 1; print "COMPONENTS " $2 - removed " ;"; next }
    /^END COMPONENTS/ { inside = 0 }
    /^GROUPS/ { groups = 1 }
    /^END GROUPS/ { groups = 0 }
    inside && $1 == "-" && $2 ~ /^spare_/ { skipping = 1 }
    skipping { if ($0 ~ /;[[:space:]]*$/) skipping = 0; next }
    groups && /spare_/ {
      line = ""
      for (i = 1; i <= NF; i++) if ($i !~ /^spare_/) line = line (line == "" ? "" : " ") $i
      if (line != "") print "         " line
      next
    }
    { gsub(/\( spare_[^ ]+ [^ ]+ \) ?/, ""); print }' "$input" > "$output"
  echo "faults: took $count spare cells out of $(basename "$output")"
}

for level in $levels; do
  def_file="$build/$level/7_final.def"
  echo "faults: clean run of $level on $def_file"
  check "$level" "$def_file" > "$work/clean_$level.txt"
  grep -c '^targets: PASS' "$work/clean_$level.txt" | sed 's/^/faults: clean targets passed: /'
done

if [[ " $levels " == *" qhe_slice "* ]]; then
  def_file="$build/qhe_slice/7_final.def"
  start_file="$build/qhe_slice/3_gplace.def"

  # Swap every LVT combinational cell for its SLVT twin
  awk '
    /^COMPONENTS/ { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $3 ~ /_ASAP7_75t_L$/ && $3 !~ /^(TAPCELL|FILLER|DFF|SDF|ICG|DHL|DLL|ASYNC)/ { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") }
    { print }' "$def_file" > "$work/slvt_cells.def"
  expect_caught qhe_slice slvt_cells "SLVT share" "$work/slvt_cells.def"
  rm -f "$work/slvt_cells.def"

  # Make every scan flop an SLVT one, a banned class
  awk '
    /^COMPONENTS/ { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $3 ~ /^SDFH.*_ASAP7_75t_L$/ { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") }
    { print }' "$def_file" > "$work/slvt_flops.def"
  expect_caught qhe_slice slvt_flops "banned-class share" "$work/slvt_flops.def"
  rm -f "$work/slvt_flops.def"

  # Route a piece of a signal net on M7, above the slice's layers
  insert_after NETS '[+] ROUTED' '      NEW M7 ( 20000 20000 ) ( 30000 * )' "$def_file" "$work/wire_m7.def"
  expect_caught qhe_slice wire_m7 "routing layers of the wires" "$work/wire_m7.def"
  rm -f "$work/wire_m7.def"

  # Grow the placed scan netlist: every small inverter becomes a wide buffer
  awk '
    /^COMPONENTS/ { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $3 == "INVx1_ASAP7_75t_L" { sub(/ INVx1_ASAP7_75t_L /, " BUFx16f_ASAP7_75t_L ") }
    { print }' "$start_file" > "$work/start_grown.def"
  expect_caught qhe_slice start_grown "utilization" "$def_file" "$work/start_grown.def"
  rm -f "$work/start_grown.def"

  # Lose the placed scan netlist
  expect_caught qhe_slice start_missing "utilization" "$def_file" "$work/no_such_start.def"

  # Move the scan enable pin to the north edge
  height="$(sed -n 's/^DIEAREA ( [0-9-]* [0-9-]* ) ( [0-9-]* \([0-9-]*\) ) ;/\1/p' "$def_file")"
  awk -v top="$height" '
    /^ *- scan_en \+ NET/ { moving = 1 }
    moving && /\+ PLACED/ {
      match($0, /\( [0-9-]+ [0-9-]+ \)/)
      split(substr($0, RSTART, RLENGTH), place, " ")
      sub(/\( [0-9-]+ [0-9-]+ \) N/, "( " place[2] " " top - 42 " ) S")
      moving = 0
    }
    { print }' "$def_file" > "$work/pin_north.def"
  expect_caught qhe_slice pin_north "pin sides" "$work/pin_north.def"
  rm -f "$work/pin_north.def"

  # Turn one bank SRAM by 90 degrees
  replace_on ' fakeram_256x64 + FIXED' '[)] (N|FN|S|FS) ;' ') W ;' "$def_file" "$work/macro_turned.def"
  expect_caught qhe_slice macro_turned "macro orientation" "$work/macro_turned.def"
  rm -f "$work/macro_turned.def"

  # Lose the spare cells
  drop_spares "$def_file" "$work/slice_no_spares.def"
  expect_caught qhe_slice slice_no_spares "spare count" "$work/slice_no_spares.def"
  rm -f "$work/slice_no_spares.def"
fi

if [[ " $levels " == *" qhe_engine "* ]]; then
  def_file="$build/qhe_engine/7_final.def"
  read -r die_width die_height < <(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' "$def_file")
  field_x=$((die_width / 3))
  field_y=$((die_height / 2))

  # Run a signal wire on M3 across the TSV field
  insert_after NETS '[+] ROUTED' "      NEW M3 ( $((field_x - 5000)) $field_y ) ( $((field_x + 5000)) * )" "$def_file" "$work/field_wire.def"
  expect_caught qhe_engine field_wire "TSV field free of metal" "$work/field_wire.def"
  rm -f "$work/field_wire.def"

  # Lay a supply strap on M5 into the field
  insert_after SPECIALNETS '[+] ROUTED' \
    "      NEW M5 288 + SHAPE STRIPE ( $((field_x - 30000)) $((field_y + 10000)) ) ( $((field_x - 15000)) * )" \
    "$def_file" "$work/field_strap.def"
  expect_caught qhe_engine field_strap "TSV field free of metal" "$work/field_strap.def"
  rm -f "$work/field_strap.def"

  # Move a clock buffer into the field
  replace_on ' BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED' '[(] [0-9]+ [0-9]+ [)]' "( $field_x $field_y )" "$def_file" "$work/field_cell.def"
  expect_caught qhe_engine field_cell "TSV field free of cells" "$work/field_cell.def"
  rm -f "$work/field_cell.def"

  # Route a piece of a signal net on M8, which carries only the grid
  insert_after NETS '[+] ROUTED' '      NEW M8 ( 20000 20000 ) ( 40000 * )' "$def_file" "$work/wire_m8.def"
  expect_caught qhe_engine wire_m8 "routing layers of the wires" "$work/wire_m8.def"
  rm -f "$work/wire_m8.def"

  # Widen the channel east of slice 1 by moving the slice 6 um east
  awk '
    /^ *- u_slice_1 qhe_slice \+ FIXED/ {
      match($0, /\( [0-9]+ [0-9]+ \)/)
      split(substr($0, RSTART, RLENGTH), place, " ")
      sub(/\( [0-9]+ [0-9]+ \)/, "( " place[2] + 6048 " " place[3] " )")
    }
    { print }' "$def_file" > "$work/channel_wide.def"
  expect_caught qhe_engine channel_wide "channel widths" "$work/channel_wide.def"
  rm -f "$work/channel_wide.def"

  # Make the die a third taller
  sed "s/^DIEAREA ( 0 0 ) ( $die_width $die_height ) ;/DIEAREA ( 0 0 ) ( $die_width $((die_height * 4 / 3)) ) ;/" \
    "$def_file" > "$work/die_tall.def"
  expect_caught qhe_engine die_tall "aspect ratio" "$work/die_tall.def"
  rm -f "$work/die_tall.def"

  # Mirror a slice of the north row
  replace_on '- u_slice_5 qhe_slice + FIXED' '[)] N ;' ') FS ;' "$def_file" "$work/slice_mirrored.def"
  expect_caught qhe_engine slice_mirrored "macro orientation" "$work/slice_mirrored.def"
  rm -f "$work/slice_mirrored.def"

  # Move the output valid pin to the south edge
  awk '
    /^ *- dp_valid \+ NET/ { moving = 1 }
    moving && /\+ PLACED/ {
      match($0, /\( [0-9-]+ [0-9-]+ \)/)
      split(substr($0, RSTART, RLENGTH), place, " ")
      sub(/\( [0-9-]+ [0-9-]+ \) N/, "( " place[2] " 42 ) N")
      moving = 0
    }
    { print }' "$def_file" > "$work/dp_south.def"
  expect_caught qhe_engine dp_south "pin sides" "$work/dp_south.def"
  rm -f "$work/dp_south.def"

  # Lose the spare cells
  drop_spares "$def_file" "$work/top_no_spares.def"
  expect_caught qhe_engine top_no_spares "spare count" "$work/top_no_spares.def"
  rm -f "$work/top_no_spares.def"
fi

# Clock checks: copies of the slice's constraints, timed through the make targets
run_clocks() {
  local name="$1" sdc_dir="$2"
  shift 2
  "$make_command" --no-print-directory -f Makefile clock-checks LEVEL=qhe_slice \
    CLOCK_SDC_DIR="$sdc_dir" TARGETS_OUT="$work/clocks_$name" "$@" > "$work/clocks_$name.out" 2>&1
}

# Expect a planted fault to fail one clock item, and the clock checks to exit non-zero. The clean
# run must show the line given first (none for a fault that stops the run).
expect_clocks() {
  local name="$1" item="$2" clean="$3" sdc_dir="$4"
  shift 4
  echo "faults: qhe_slice $name"
  if [ -n "$clean" ] && ! grep -q "$clean" "$work/clocks_clean/clocks.txt"; then
    echo "faults: FAIL $name: the clean run does not show '$clean'"
    failed=$((failed + 1))
    return
  fi
  if run_clocks "$name" "$sdc_dir" "$@"; then
    echo "faults: FAIL $name: the clock checks passed"
    failed=$((failed + 1))
  elif grep -q "^clocks: FAIL $item" "$work/clocks_$name/clocks.txt" 2>/dev/null || grep -q "^clocks: FAIL $item" "$work/clocks_$name.out"; then
    echo "faults: PASS $name: $(grep -h "^clocks: FAIL $item" "$work/clocks_$name.out" | head -1)"
    passed=$((passed + 1))
  else
    echo "faults: FAIL $name: '$item' was not failed"
    failed=$((failed + 1))
  fi
}

# Copy both modes' constraints into a folder, with lines added to each
plant_sdc() {
  local dir="$1" text="$2"
  mkdir -p "$dir"
  for mode in func shift; do
    { cat "sdc/qhe_slice.$mode.sdc"; printf '\n%s\n' "$text"; } > "$dir/qhe_slice.$mode.sdc"
  done
}

if [[ " $levels " == *" qhe_slice "* ]]; then
  echo "faults: clean clock checks of qhe_slice"
  if ! run_clocks clean sdc CLOCK_MODES=func "CLOCK_CORNERS=slow typical"; then
    echo "faults: FAIL the clean clock checks of qhe_slice failed"
    failed=$((failed + 1))
  fi
  tail -1 "$work/clocks_clean/clocks.txt" | sed 's/^/faults: clean run: /' || true

  # A clock-path slew limit below the tree's slew
  plant_sdc "$work/sdc_clock_limit" 'set_max_transition -clock_path 30 [get_clocks core_clk]'
  expect_clocks sdc_clock_limit "clock-path slew func slow core_clk" \
    "^clocks: note func slow core_clk: the constraints set no clock-path slew limit" "$work/sdc_clock_limit" CLOCK_MODES=func "CLOCK_CORNERS=slow typical"

  # A heavy load on the clock port, which slows its edge past the own limit at the typical corner
  plant_sdc "$work/sdc_port_slew" 'set_load 60 [get_ports core_clk]'
  expect_clocks port_slew "clock-pin slew func typical" "^clocks: PASS clock-pin slew func typical" "$work/sdc_port_slew" CLOCK_MODES=func CLOCK_CORNERS=typical

  # A slow clock leaf in front of the port register that sits farthest from the mean
  register_pin="$(sed -n 's/^clocks: PASS port-register skew func typical core_clk: [-0-9.]* ps at \(.*\) from the mean.*/\1/p' "$work/clocks_clean/clocks.txt" | head -1)"
  if [ -n "$register_pin" ]; then
    plant_sdc "$work/sdc_slow_leaf" \
      "set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins {$register_pin}]] -filter \"direction == output\"]]"
    expect_clocks slow_leaf "port-register skew func typical core_clk" \
      "^clocks: PASS port-register skew func typical core_clk" "$work/sdc_slow_leaf" CLOCK_MODES=func CLOCK_CORNERS=typical
  else
    echo "faults: FAIL slow_leaf: no port register named in the clean run"
    failed=$((failed + 1))
  fi

  # Constraints that cannot be read
  plant_sdc "$work/sdc_broken" 'set_max_transition -clock_path [get_clocks core_clk]'
  expect_clocks sdc_broken "constraints" "" "$work/sdc_broken" CLOCK_MODES=func CLOCK_CORNERS=typical

  # No layout
  expect_clocks no_layout "setup" "" sdc CLOCK_MODES=func CLOCK_CORNERS=typical BUILD="$work/no_build"
fi

echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
