#!/bin/bash
# Random-start reset runs

set -u
cd "$(dirname "$0")/../.."

work=${BUILD:-build}/sim/random_start
mkdir -p "$work"

# Start from random register states in dsm_top, one seed a start
seeds=${*:-"1 2 3"}
tests="reset_both reset_core reset_ring"

# Take the clk period from the design description
period=$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("designs/dsm_top.json"))["clocks"] if c["port"] == "clk"][0])') \
  || { echo "random start: no clk period in designs/dsm_top.json"; exit 1; }
echo "random start: clk period $period ns"

# Collect the sources: the clock gate stand-in, the RTL and the bench
{
  echo "+incdir+tb"
  echo "tb/models/ICGx1_ASAP7_75t_L.sv"
  python3 -c 'import json; print("\n".join(json.load(open("designs/dsm_top.json"))["files"]))'
  echo "tb/dsm_tb.sv"
} > "$work/files.f" || exit 1

failed=0
runs=0
for seed in $seeds; do
  for test in $tests; do
    log=$work/$test.seed$seed.log
    runs=$((runs + 1))
    echo "random start $seed: $test"
    poppy sim -f "$work/files.f" --top dsm_tb --timescale 1ns/1ps --threads 1 --seed "$seed" \
      --two-state=random:"$seed" --two-state-module dsm_top \
      +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    status=$?

    # A run passes only with a zero exit, BENCH PASS and no error line.
    if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|ERROR" "$log"; then
      failed=$((failed + 1))
      echo "  FAIL (exit $status), see $log"
      grep -m 3 "ERROR\|rror" "$log" | sed 's/^/  /'
    else
      echo "  pass, $(grep -m 1 SUMMARY "$log" | sed 's/.*SUMMARY //')"
    fi
  done
done

echo "random start: $((runs - failed)) of $runs runs passed"
[ $failed -eq 0 ]
