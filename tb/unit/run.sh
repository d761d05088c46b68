#!/bin/sh
# Build and run the tile unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_tile}
mkdir -p "$out"
cd "$out"

# Build the tile with its clock gate model
echo "building the tile unit testbench in $out"
python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/dsm_tile.json" "$root" > sources.f
echo "$root/tb/unit/ICGx1_ASAP7_75t_L.sv" >> sources.f
echo "$root/tb/unit/dsm_tile_unit_tb.sv" >> sources.f
verilator --binary --timing -j 2 --top-module dsm_tile_unit_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir obj -f sources.f > build.log 2>&1 || { tail -30 build.log; exit 1; }

# Run at the clk period of the design description
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
  "$root/designs/dsm_tile.json")
echo "running the unit testbench at a clk period of $period ns"
obj/Vdsm_tile_unit_tb +period_ns="$period" +half_case="$root/tests/cases/tile_hb2_half.hex" > run.log 2>&1 \
  || { tail -30 run.log; exit 1; }
grep -E "^(segment|ERROR|UNIT)" run.log | head -30
if ! grep -q "^UNIT PASS" run.log; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
