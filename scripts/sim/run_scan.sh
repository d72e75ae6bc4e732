#!/bin/bash
set -u
out=$1
level=$2
netlist=$3
block_netlist=${4:-}
limit=${SCAN_TIMEOUT:-1800}
root=$(cd "$(dirname "$0")/../.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
# The bench and the macro models may come from a patched copy of the design.
bench=${SCAN_BENCH:-$root/tb/extra/pdec_scan_tb.sv}
macro_models=(${SIM_MODELS:-"$root"/sim/models/*.sv})
mkdir -p "$out"

# INPUTS
for file in "$netlist" $block_netlist "$bench" "${macro_models[@]}"; do
  [ -f "$file" ] || { echo "SCAN FAIL: missing $file"; exit 1; }
done
ls "$models"/asap7sc7p5t_*_RVT_*.v > /dev/null || { echo "SCAN FAIL: no cell models in $models"; exit 1; }
echo "netlists: $netlist $block_netlist"

# CHAINS FROM THE NETLIST
block_option=()
define=()
if [ "$level" = pdec_core ]; then
  define=(-DSCAN_CORE)
elif [ -n "$block_netlist" ]; then
  block_option=(--block "pdec_core=$block_netlist")
else
  echo "SCAN FAIL: the top needs the partition's netlist"
  exit 1
fi
python3 "$root/scripts/sim/scan_chains.py" --netlist "$netlist" --top "$level" "${block_option[@]}" \
  --out "$out/chains.hex" || { echo "SCAN FAIL: chains could not be traced"; exit 1; }
python3 "$root/scripts/sim/cell_flavours.py" --models "$models" --out "$out/flavours.v" "$netlist" $block_netlist \
  || exit 1

# COMPILE AND SHIFT
echo "bench: $bench"
iverilog -g2012 "${define[@]}" -s pdec_scan_tb -o "$out/sim.vvp" "$models"/asap7sc7p5t_*_RVT_*.v "$out/flavours.v" \
  "${macro_models[@]}" "$netlist" $block_netlist "$bench" > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$out/sim.vvp" ]; then
  grep -v 'ifnone' "$out/compile.log" | head -20
  echo "SCAN FAIL: the simulator did not compile the netlist"
  exit 1
fi
timeout "$limit" vvp -n "$out/sim.vvp" +chains="$out/chains.hex" > "$out/run.log" 2>&1
status=$?
grep -E '^SCAN' "$out/run.log"
if [ $status -eq 124 ]; then
  echo "SCAN FAIL: time-out after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/run.log" || ! grep -q '^SCAN PASS$' "$out/run.log"; then
  echo "SCAN FAIL: see $out/run.log"
  exit 1
fi
