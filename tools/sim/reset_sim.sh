#!/bin/bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/../.."

usage="usage: tools/sim/reset_sim.sh rtl|netlist [--no-reset|--core-reset-only|--long-reset|--core-in-traffic|--ring-in-traffic]"

# Exit 1 when the bench finds a fault, 2 when the run cannot be judged
give_up() {
  echo "reset sim: $1"
  echo "FAIL"
  exit 2
}

# Read the arguments
view=${1:-}
case "$view" in
  rtl|netlist) ;;
  *) echo "$usage"; give_up "no view given" ;;
esac
mode=both
case "${2:-}" in
  "") ;;
  --no-reset) mode=none ;;
  --core-reset-only) mode=core ;;
  --long-reset) mode=long ;;
  --core-in-traffic) mode=core-traffic ;;
  --ring-in-traffic) mode=ring-traffic ;;
  *) echo "$usage"; give_up "unknown option ${2}" ;;
esac
[ $# -le 2 ] || give_up "too many arguments"

# Write the MUTE register in the traffic runs
# The pending mute has no reset, so a commit of an unwritten MUTE loads an unknown active mute.
mute=""
case "${MUTE_WRITES:-1}" in
  0) ;;
  1) mute=+mute ;;
  *) give_up "MUTE_WRITES is ${MUTE_WRITES}, not 0 or 1" ;;
esac

seed=${SEED:-1}
build=${BUILD:-build}
work=$build/reset-sim/$view-$mode
[ "${FAULT:-none}" = none ] || work=$work-$FAULT
echo "reset sim: $view, reset $mode, seed $seed, in $work"

command -v poppy > /dev/null || give_up "the simulator (poppy) is not on PATH"

# Find the kit's cell models
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=$(ls "$kit"/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$kit_files" ] || give_up "no cell models in $kit"

rm -rf "$work"
mkdir -p "$work" || give_up "cannot make $work"

# Take the clk period from the design description
description=${DESIGN_JSON:-designs/dsm_top.json}
period=$(python3 - "$description" <<'EOF'
import json
import sys

clocks = json.load(open(sys.argv[1]))["clocks"]
periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk"]
if len(periods) != 1 or not periods[0] or periods[0] <= 0:
    sys.exit(f"no clk period in {sys.argv[1]}")
print(periods[0])
EOF
) || give_up "cannot read the clk period from $description"
echo "reset sim: clk period $period ns from $description"

# Start ring_clk late against the resets unless told otherwise; an empty RING_PHASE lets the seed draw it
# At 9.9 ns the fifth ring_clk edge comes 54.7 ns after the resets fall, later than a core reset of 48
# clk cycles at 1 ns lets through.
phase=""
ring_phase=${RING_PHASE-9.9}
if [ -n "$ring_phase" ]; then
  phase=+ring_phase_ns=$ring_phase
fi

# Collect the design
# The netlists are copied first, because the flow may rewrite them during the run.
if [ "$view" = rtl ]; then
  design=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description") \
    || give_up "cannot read $description"
  for file in $design; do
    [ -f "$file" ] || give_up "missing $file"
  done
else
  for level in dsm_top dsm_tile; do
    [ -s "$build/$level/final.v" ] || give_up "missing $build/$level/final.v"
    cp "$build/$level/final.v" "$work/$level.v" || give_up "cannot copy $build/$level/final.v"
    cells=$(grep -c '_ASAP7_75t_' "$work/$level.v")
    echo "  $level netlist: $cells cells, md5 $(md5sum < "$work/$level.v" | cut -c1-12)"
  done
  design="$work/dsm_top.v $work/dsm_tile.v"
fi

# Wrap the kit's cells for the flavours that it has no model of
kit_args=$(for file in $kit_files; do echo --kit "$file"; done)
python3 tb/reset_sim/cell_models.py $kit_args --out "$work/cell_models.v" $design \
  || give_up "cannot make the cell models"

{
  echo "$design" | tr ' ' '\n'
  echo "$work/cell_models.v"
  echo "$kit_files"
  echo "tb/reset_sim/dsm_reset_tb.sv"
} > "$work/files.f"

# Take the reset lengths and latencies from the interface specification
interface=${INTERFACE:-doc/interface.rst}
figures=$(python3 - "$interface" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
for name in ("R_CORE", "R_RING", "R_CORE_READY", "R_RING_ACCEPT"):
    match = re.search(rf"^``{name}``\s+(\d+)\s", text, re.M)
    if not match:
        sys.exit(f"no value of {name} in {sys.argv[1]}")
    print(f"+{name.lower()}={match.group(1)}")
EOF
) || give_up "cannot read the reset figures"

# Compile and run, with the cells' specify blocks off
lengths=""
[ -n "${CORE_EDGES:-}" ] && lengths="$lengths +core_edges=$CORE_EDGES"
[ -n "${RING_EDGES:-}" ] && lengths="$lengths +ring_edges=$RING_EDGES"
[ -n "${PULSE_EDGES:-}" ] && lengths="$lengths +pulse_edges=$PULSE_EDGES"

# Inject a bad input for the negative tests
fault=${FAULT:-none}
case "$fault" in
  none|x-control|x-reset|no-stream) ;;
  *) give_up "unknown FAULT $fault" ;;
esac
limit=${RESET_SIM_TIMEOUT:-900}
log=$work/run.log
echo "reset sim: running, log in $log"
start=$(date +%s)
timeout "$limit" poppy sim -f "$work/files.f" --top dsm_reset_tb --seed "$seed" --timescale 1ns/1ps \
  --threads 2 --build-threads 2 -nospecify +reset="$mode" +fault="$fault" +clk_period_ns="$period" $phase \
  $figures $lengths $mute > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && give_up "timed out after $limit s"

# Show the bench's findings and judge
if [ "$(wc -l < "$log")" -le 80 ]; then
  sed 's/^/  /' "$log"
elif grep -q "^window " "$log"; then
  head -n 30 "$log" | sed 's/^/  /'
  echo "  ..."
  sed -n '/^window /,$p' "$log" | sed 's/^/  /'
else
  head -n 40 "$log" | sed 's/^/  /'
  echo "  ..."
  tail -n 30 "$log" | sed 's/^/  /'
fi
echo "reset sim: simulator exit $status after $seconds s"
if grep -q "^RESET SIM FAIL" "$log"; then
  echo "FAIL"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -qx "RESET SIM PASS" "$log"; then
  tail -5 "$log"
  give_up "no verdict from the bench"
fi
echo "PASS"
