#!/bin/sh
# Equivalence of a layout netlist against the RTL

set -eu

# Take every input by its real path, since the check runs in its own folder
sources=""
for source in $RTL_SOURCES; do
  sources="$sources $(realpath "$source")"
done
netlist="$(realpath "$NETLIST")"
work="$(realpath "$OUT_DIR")/equiv"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$STAGES")" "$work/in/stages"
cd "$work"
echo "equiv: $TOP, $netlist"

lib_options=""
for lib in $LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done

# Write the reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$TOP" $lib_options --remove-port scan_out --findings in/ref.findings \
  -o in/ref.v $sources

# Take the scan outputs off a copy of the netlist as well, keeping their nets
python3 - "$netlist" in/net.v <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(');')
header = text[:header_end]
header, count = re.subn(r',\s*scan_out\b', '', header, count=1)
if count == 0:
    header, count = re.subn(r'\bscan_out\s*,\s*', '', header, count=1)
body, declared = re.subn(r'^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;', r'\1wire\2 scan_out;',
                         text[header_end:], count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit('equiv: scan_out not found among the netlist ports')
open(sys.argv[2], 'w').write(header + body)
PY

clock_list=""
for clock in $CLOCKS; do
  clock_list="${clock_list:+$clock_list, }$clock"
done
lib_list=""
for lib in $LIB_FILES; do
  lib_list="${lib_list:+$lib_list, }'$lib'"
done

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
JOB
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> job.yaml
fi

# Only a clean exit is a pass: 1 is a difference, 2 no answer
eqcheck --config job.yaml
echo "equiv: PASS"
