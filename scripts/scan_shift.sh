#!/usr/bin/env bash
# Scan shift simulation of the vfe gate netlist. Usage: scripts/scan_shift.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${VFE_NETLIST:-$root/build/base/final/vfe.v}}
work=${VFE_SCAN_WORK:-$root/build/checks/scan}
mkdir -p "$work" || { echo "SCAN FAIL cannot make $work"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "SCAN FAIL $tool not found"; exit 1; }
done

cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "$root/tb/scan_shift_tb.sv"; do
  [ -f "$file" ] || { echo "SCAN FAIL missing $file"; exit 1; }
done
echo "netlist $netlist"

# Chain lengths from the netlist itself
if ! python3 "$root/scripts/scan_chains.py" "$netlist" >"$work/chains.txt" 2>&1; then
  cat "$work/chains.txt"
  echo "SCAN FAIL chain trace"
  exit 1
fi
cat "$work/chains.txt"
lengths=$(awk '$1 ~ /^[0-7]$/ && $2 ~ /^[0-9]+$/ {printf "+length%d=%d ", $1, $2}' "$work/chains.txt")
if [ "$(wc -w <<<"$lengths")" -ne 8 ]; then
  echo "SCAN FAIL expected 8 chains in the trace"
  exit 1
fi

# The flip-flop models take UNIT_DELAY and every other cell is without
# delay, so the clock trees have no skew in this simulation.
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan.vvp" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    "$sram_model" "$netlist" "$root/tb/scan_shift_tb.sv" >"$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "SCAN FAIL compile error"
  exit 1
fi
compiled=$(date +%s)

timeout 3600 vvp -n "$work/scan.vvp" $lengths >"$work/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -v '^VCD' "$work/sim.log"
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"

if [ $status -ne 0 ]; then
  echo "SCAN FAIL simulation exit $status"
  exit 1
fi
if grep -q '^SCAN FAIL' "$work/sim.log"; then
  exit 1
fi
if ! grep -q '^SCAN PASS' "$work/sim.log"; then
  echo "SCAN FAIL no result line"
  exit 1
fi
