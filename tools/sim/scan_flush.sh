#!/bin/bash
# Scan flush of a routed level

set -u
cd "$(dirname "$0")/../.."

usage="usage: tools/sim/scan_flush.sh dsm_tile|dsm_top [--netlist FILE] [--chains FILE] [--tile-netlist FILE] [--tile-chains FILE] [--out DIR] [--seed N]"
level=${1:-}
case "$level" in
  dsm_tile|dsm_top) shift ;;
  *) echo "$usage"; echo "FAIL"; exit 1 ;;
esac

build=${BUILD:-build}
netlist=$build/$level/final.v
chains=$build/$level/reports/stitch.chains.rpt
tile_netlist=$build/dsm_tile/final.v
tile_chains=$build/dsm_tile/reports/stitch.chains.rpt
out=$build/scan-flush/$level
seed=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage"; echo "FAIL"; exit 1; }
  case "$1" in
    --netlist) netlist=$2 ;;
    --chains) chains=$2 ;;
    --tile-netlist) tile_netlist=$2 ;;
    --tile-chains) tile_chains=$2 ;;
    --out) out=$2 ;;
    --seed) seed=$2 ;;
    *) echo "$usage"; echo "FAIL"; exit 1 ;;
  esac
  shift 2
done

# Cap the simulator at three threads
threads=${SCAN_FLUSH_THREADS:-3}
{ [ "$threads" -ge 1 ] && [ "$threads" -le 3 ]; } 2>/dev/null || threads=3
limit_s=${SCAN_FLUSH_TIMEOUT_S:-1800}

if ! command -v poppy > /dev/null; then
  echo "scan flush: the simulator (poppy) is not on PATH"
  echo "FAIL"
  exit 1
fi

# Trace the chains and write the testbench
mkdir -p "$out" || { echo "FAIL"; exit 1; }
rm -rf "$out/cells" "$out/plan.json" "$out/files.f" "$out/tb.sv" "$out/sim.log" "$out"/dsm_*.v
tile_options=()
[ "$level" = dsm_top ] && tile_options=(--tile-netlist "$tile_netlist" --tile-chains "$tile_chains")
if ! python3 scripts/scan_flush.py prepare --level "$level" --netlist "$netlist" --chains "$chains" \
    "${tile_options[@]}" --out "$out" --seed "$seed"; then
  echo "FAIL: no testbench written"
  exit 1
fi

# Simulate in four states without timing
log=$out/sim.log
echo "scan flush: simulating $level, $threads threads, log in $log"
start=$(date +%s)
timeout "$limit_s" poppy sim -f "$out/files.f" --top tb --seed "$seed" -nospecify \
  --timescale 1ns/1ps --threads "$threads" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "scan flush: the simulator timed out after $limit_s s"
  echo "FAIL"
  exit 1
fi
echo "scan flush: the simulator exited with $status after $elapsed s"
if [ $status -ne 0 ]; then
  grep -v "^SHIFT" "$log" | tail -n 5 | sed 's/^/  /'
  echo "FAIL"
  exit 1
fi

# Judge the log
python3 scripts/scan_flush.py judge --out "$out" --log "$log"
