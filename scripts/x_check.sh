#!/bin/bash
# Four-state Icarus simulation of the top: no control output may be unknown after reset.
# Usage: scripts/x_check.sh [DESIGN_JSON]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-design.json}
out=build/x_check
mkdir -p "$out"

if [ ! -f "$design" ]; then
  echo "X CHECK FAIL: $design not found"
  exit 1
fi

# the RTL as design.json lists it, with the bench's macro models in place of the kit's
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("tb/"):
        print(name)
' "$design")
models=(tb/models/fakeram_fault_pkg.sv tb/models/fakeram_32x46.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv)

# the clock gate and collar wrappers instantiate kit cells, whose models lie with the platform
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "X CHECK FAIL: $file not found"
    exit 1
  fi
done

# assertions are left to the Verilator testbench, because Icarus lacks concurrent ones
if ! iverilog -g2012 -gno-assertions -gno-specify -o "$out/x_check.vvp" -s vinson_tc_x_tb "${rtl[@]}" "${models[@]}" "${cells[@]}" tb/vinson_tc_x_tb.sv \
    >"$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  echo "X CHECK FAIL: iverilog could not build the simulation"
  exit 1
fi

set +e
timeout 600 vvp -n "$out/x_check.vvp" >"$out/run.log" 2>&1
status=$?
set -e
tail -n 25 "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "X CHECK PASS" "$out/run.log"; then
  echo "X CHECK FAIL: exit status $status"
  exit 1
fi
