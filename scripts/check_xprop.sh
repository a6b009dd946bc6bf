#!/usr/bin/env bash
# Four-state reset check of vfe in Icarus. Usage: scripts/check_xprop.sh [DESIGN_JSON [RTL_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/design.json}
[ -f "$design" ] || { echo "XPROP FAIL no design file $design"; exit 1; }
rtl_dir=""
if [ -n "${2:-}" ]; then
  rtl_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "XPROP FAIL no RTL folder $2"; exit 1; }
fi
work=$root/build/checks/xprop
mkdir -p "$work"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "XPROP FAIL $tool not found"; exit 1; }
done

# The kit's cell models are read in place for the clock gate
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
  [ -f "$file" ] || { echo "XPROP FAIL missing $file"; exit 1; }
done

# RTL files in the order of the design file, or by name from RTL_DIR
sources=$(python3 - "$design" "$root" "$rtl_dir" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if sys.argv[3]:
        print(os.path.join(sys.argv[3], os.path.basename(name)))
    else:
        print(os.path.join(sys.argv[2], name))
EOF
) || { echo "XPROP FAIL cannot read $design"; exit 1; }
for file in $sources; do
  [ -f "$file" ] || { echo "XPROP FAIL missing $file"; exit 1; }
done

# The kit file holds every cell, so it is given as a library and only the
# clock gate is elaborated from it.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s xprop_tb -o "$work/xprop.vvp" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    $sources "$root/tb/xprop_tb.sv" >"$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XPROP FAIL compile error"
  exit 1
fi

timeout 600 vvp -n "$work/xprop.vvp" >"$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

if [ $status -ne 0 ]; then
  echo "XPROP FAIL simulation exit $status"
  exit 1
fi
if grep -q '^XPROP FAIL' "$work/sim.log"; then
  exit 1
fi
if ! grep -q '^XPROP PASS' "$work/sim.log"; then
  echo "XPROP FAIL no result line"
  exit 1
fi
