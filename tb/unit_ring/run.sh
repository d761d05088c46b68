#!/bin/sh
# Build and run the ring reset testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)

# Take the RTL from the folder named by the first argument, if any, such as an older commit's rtl/
# unpacked under build/
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/unit_ring/$(basename "$rtl")
mkdir -p "$out"
cd "$out"

# List the design's files from the chosen folder
python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], os.path.basename(name)) for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/dsm_top.json" "$rtl" > sources.f
echo "$root/tb/unit/ICGx1_ASAP7_75t_L.sv" >> sources.f
echo "$root/tb/unit_ring/dsm_ring_reset_tb.sv" >> sources.f

# Build once for each channel count, with random initial values
for channels in 16 12; do
  echo "building the ring reset testbench for CHANNELS $channels from $rtl"
  verilator --binary --timing -j 4 --top-module dsm_ring_reset_tb -GCHANNELS=$channels \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -Mdir obj$channels -f sources.f > build$channels.log 2>&1 || { tail -30 build$channels.log; exit 1; }
done

# Run at the clock periods of the design description, at three phases of ring_clk for each count
period() {
  python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == sys.argv[2]][0])' \
    "$root/designs/dsm_top.json" "$1"
}
clk_period=$(period clk)
ring_period=$(period ring_clk)
passed=0
failed=0
seed=1
for channels in 16 12; do
  phases="0.53 3.80 7.27"
  [ "$channels" -eq 16 ] || phases="2.15 5.64 9.02"
  for phase in $phases; do
    log=run-C$channels-$phase.log
    echo "running CHANNELS $channels, clk $clk_period ns, ring_clk $ring_period ns at phase $phase ns"
    if obj$channels/Vdsm_ring_reset_tb +period_ns="$clk_period" +ring_period_ns="$ring_period" \
        +ring_phase_ns="$phase" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 \
        && grep -q "^SUMMARY .* 0 FAIL$" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(FAIL |SUMMARY|NOTE)" "$log" || true
    grep -q "^SUMMARY" "$log" || { echo "FAIL no summary in $out/$log"; tail -5 "$log"; }
    seed=$((seed + 1))
  done
done
echo "$passed runs passed, $failed failed"
[ "$failed" -eq 0 ]
