#!/bin/bash
# Negative tests of the reset simulation

set -u
cd "$(dirname "$0")/../.."

usage="usage: tb/reset_sim/negative.sh [--rtl-only]"
rtl_only=0
case "${1:-}" in
  "") ;;
  --rtl-only) rtl_only=1 ;;
  *) echo "$usage"; echo "FAIL"; exit 1 ;;
esac

build=${BUILD:-build}
work=$build/reset-sim/negative
rm -rf "$work"
mkdir -p "$work"

failed=0
runs=0

# Run the reset simulation and expect one exit code
expect() {
  local code=$1 name=$2
  shift 2
  runs=$((runs + 1))
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$code" ]; then
    echo "  $name: exit $status as expected"
  else
    failed=$((failed + 1))
    echo "  $name: exit $status, expected $code, see $work/$name.log"
  fi
}

# Cut the core reset short at power-up
# With ring_clk started late, CONTROL is cleared 54.7 ns after the resets fall, so a core reset of 48
# cycles at 1 ns leaves an unknown transmit enable, and R_CORE cycles do not.
echo "core reset of 48 cycles with a late ring_clk"
expect 0 late_ring_r_core env RING_PHASE=9.9 tools/sim/reset_sim.sh rtl
expect 1 late_ring_48 env RING_PHASE=9.9 CORE_EDGES=48 tools/sim/reset_sim.sh rtl

# Force an unknown after the pulse of a traffic run
# Only the checks after the pulse may fail, so the fault is seen by them and not by the power-up checks.
echo "unknown inputs after a reset in traffic"
after_pulse() {
  local name=$1
  shift
  expect 1 "$name" "$@"
  if grep -Eq "^  after power-up +[a-z_]+ .* [1-9][0-9]* +[0-9.]+ ns, " "$work/$name.log" \
      || ! grep -Eq "^  after (rst_n|ring) pulse +[a-z_]+ .* [1-9][0-9]* +[0-9.]+ ns, " "$work/$name.log"; then
    failed=$((failed + 1))
    echo "  $name: the faults are not confined to the checks after the pulse"
  fi
}
after_pulse x_control_ring_rtl env FAULT=x-control tools/sim/reset_sim.sh rtl --ring-in-traffic

# Give inputs that cannot be judged
echo "runs that cannot be judged"
sed 's/^``R_CORE``\( *\)[0-9][0-9]* /``R_CORE``\1tbd /' doc/interface.rst > "$work/interface.rst"
expect 2 no_reset_length env INTERFACE="$work/interface.rst" tools/sim/reset_sim.sh rtl
python3 - designs/dsm_top.json "$work/design.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != "clk"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
EOF
expect 2 no_clk_period env DESIGN_JSON="$work/design.json" tools/sim/reset_sim.sh rtl
expect 2 time_out env BUILD="$work/slow" RESET_SIM_TIMEOUT=0.05 tools/sim/reset_sim.sh rtl
expect 2 unknown_option tools/sim/reset_sim.sh rtl --ring-reset-only
expect 2 unknown_fault env FAULT=x-clock tools/sim/reset_sim.sh rtl --core-in-traffic

# Leave out the netlist cases only when asked
if [ $rtl_only -eq 1 ]; then
  echo "netlist cases not run (--rtl-only)"
else
  for level in dsm_top dsm_tile; do
    if [ ! -s "$build/$level/final.v" ]; then
      echo "negative tests: missing $build/$level/final.v, the netlist cases cannot run"
      echo "FAIL"
      exit 1
    fi
  done

  # Cut the ring reset at its synchronizer
  # The netlist passes with the long reset, so any fault found comes from the cut.
  echo "netlist without the ring reset"
  mkdir -p "$work/cut/dsm_top" "$work/cut/dsm_tile"
  cp "$build/dsm_tile/final.v" "$work/cut/dsm_tile/final.v"
  python3 - "$build/dsm_top/final.v" "$work/cut/dsm_top/final.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_ring_reset_sync\.\S+\s*\([^;]*?\.SETN\()[^)]*(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
if count == 0:
    sys.exit("no SETN pin of the ring reset synchronizer found")
open(sys.argv[2], "w").write(text)
print(f"  tied {count} SETN pins high")
EOF
  [ $? -eq 0 ] || { echo "FAIL"; exit 1; }
  expect 0 good_long tools/sim/reset_sim.sh netlist --long-reset
  expect 1 cut_long env BUILD="$work/cut" tools/sim/reset_sim.sh netlist --long-reset

  # Leave the reset out at the pins
  echo "resets missing at the pins"
  expect 1 no_reset tools/sim/reset_sim.sh netlist --no-reset
  expect 1 core_reset_only tools/sim/reset_sim.sh netlist --core-reset-only

  # Force an unknown after the pulse of a traffic run
  echo "unknown inputs after a reset in traffic, netlist"
  after_pulse x_control_core env FAULT=x-control tools/sim/reset_sim.sh netlist --core-in-traffic
  after_pulse x_control_ring env FAULT=x-control tools/sim/reset_sim.sh netlist --ring-in-traffic
  after_pulse x_reset_core env FAULT=x-reset tools/sim/reset_sim.sh netlist --core-in-traffic
  after_pulse x_reset_ring env FAULT=x-reset tools/sim/reset_sim.sh netlist --ring-in-traffic

  # Give netlists that cannot be judged
  echo "netlists that cannot be judged"
  mkdir -p "$work/missing" "$work/broken/dsm_top" "$work/broken/dsm_tile"
  expect 2 missing_netlist env BUILD="$work/missing" tools/sim/reset_sim.sh netlist
  head -n 1000 "$build/dsm_top/final.v" > "$work/broken/dsm_top/final.v"
  cp "$build/dsm_tile/final.v" "$work/broken/dsm_tile/final.v"
  expect 2 broken_netlist env BUILD="$work/broken" tools/sim/reset_sim.sh netlist
  mkdir -p "$work/foreign/dsm_top" "$work/foreign/dsm_tile"
  sed '0,/ INVx1_ASAP7_75t_L / s// INVx99_ASAP7_75t_L /' "$build/dsm_top/final.v" > "$work/foreign/dsm_top/final.v"
  cp "$build/dsm_tile/final.v" "$work/foreign/dsm_tile/final.v"
  expect 2 cell_without_model env BUILD="$work/foreign" tools/sim/reset_sim.sh netlist
  expect 2 no_stream env FAULT=no-stream tools/sim/reset_sim.sh netlist --core-in-traffic
fi

echo "negative tests: $((runs - failed)) of $runs gave the expected exit"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
