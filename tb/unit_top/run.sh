#!/bin/sh
# Build and run the top unit testbench, then check its log against the model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_top}
mkdir -p "$out"
cd "$out"

echo "building the top unit testbench in $out"
ls "$root"/rtl/*.sv > sources.f
echo "$root/tb/unit/ICGx1_ASAP7_75t_L.sv" >> sources.f
echo "$root/tb/unit_top/dsm_top_unit_tb.sv" >> sources.f
verilator --binary --timing -j 2 --top-module dsm_top_unit_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir obj -f sources.f > build.log 2>&1 || { tail -30 build.log; exit 1; }

period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
  "$root/designs/dsm_top.json")
echo "running the scenario at a clk period of $period ns"
obj/Vdsm_top_unit_tb +period_ns="$period" > run.log 2>&1 || { tail -30 run.log; exit 1; }
grep -E "^(ERROR|FAIL|PASS)" run.log
if grep -q -E "^(ERROR|FAIL)" run.log; then
  echo "0 passed, 1 failed"
  exit 1
fi

echo "checking the log against the model"
python3 "$root/tb/unit_top/check_top.py" top_unit.log
