#!/bin/sh
# Simulation of a bench in four states

set -eu

# SIM_FILES: a file list; SIM_TOP: the bench's top; the rest are optional
: "${SIM_FILES:?no file list}"
: "${SIM_TOP:?no top module}"
seed="${SIM_SEED:-1}"
threads="${SIM_THREADS:-4}"

options=""
# Netlists run with the cells' delays and timing checks off
if [ "${SIM_ZERO_DELAY:-0}" = 1 ]; then
  options="$options -nospecify -notimingchecks"
fi
for define in ${SIM_DEFINES:-}; do
  options="$options +define+$define"
done
if [ -n "${SIM_CACHE:-}" ]; then
  mkdir -p "$SIM_CACHE"
  options="$options --cache $SIM_CACHE"
fi

echo "sim: $SIM_TOP from $SIM_FILES, seed $seed"
exec poppy sim -f "$SIM_FILES" --top "$SIM_TOP" --seed "$seed" --threads "$threads" \
  --build-threads "$threads" $options ${SIM_PLUSARGS:-}
