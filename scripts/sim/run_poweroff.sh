#!/bin/bash
set -u
out=$1
limit=$2
shift 2
plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  plusargs+=("$1")
  shift
done
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
# The bench and the macro models may come from a patched copy of the design.
bench=${POWEROFF_BENCH:-$root/tb/extra/pdec_poweroff_tb.sv}
macro_models=(${SIM_MODELS:-"$root"/sim/models/*.sv})
mkdir -p "$out"

# INPUTS
for file in "$@" "$bench" "${macro_models[@]}"; do
  [ -f "$file" ] || { echo "POWEROFF FAIL: missing $file"; exit 1; }
done
echo "POWEROFF bench $bench"
ls "$models"/asap7sc7p5t_*_RVT_*.v > /dev/null || { echo "POWEROFF FAIL: no cell models in $models"; exit 1; }

# CELLS OF OTHER FLAVOURS AND THE STATE TASK
python3 "$root/scripts/sim/cell_flavours.py" --models "$models" --out "$out/flavours.v" "$@" || exit 1
(cd "$out" && iverilog-vpi --name=power_off "$root/scripts/sim/power_off.c" > vpi.log 2>&1) \
  || { cat "$out/vpi.log"; echo "POWEROFF FAIL: the state task did not build"; exit 1; }

# COMPILE
# The kit's models give a warning for each edge-sensitive path with ifnone, which has no delay here anyway.
iverilog -g2012 -s pdec_poweroff_tb -o "$out/sim.vvp" "$models"/asap7sc7p5t_*_RVT_*.v "$out/flavours.v" \
  "${macro_models[@]}" "$@" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/sim.vvp" ]; then
  grep -v 'ifnone' "$out/compile.log" | head -20
  echo "POWEROFF FAIL: the simulator did not compile this set"
  exit 1
fi

# RUN
# The macro models are named to the bench, which fills those outside the core at power-up.
macros=$(for model in "${macro_models[@]}"; do basename "$model" .sv; done | tr '\n' ',')
cd "$root"
started=$(date +%s)
# Line-buffered, so that the log holds every line up to a time-out.
timeout "$limit" stdbuf -oL vvp -n -M "$out" -m power_off "$out/sim.vvp" +macros="$macros" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep -E '^POWEROFF' "$out/run.log"
echo "POWEROFF run time $(( $(date +%s) - started )) s"
if [ $status -eq 124 ]; then
  echo "POWEROFF FAIL: time-out after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'POWEROFF FAIL' "$out/run.log" || ! grep -q '^POWEROFF PASS$' "$out/run.log"; then
  echo "POWEROFF FAIL: see $out/run.log"
  exit 1
fi
