#!/bin/bash
# Scan flush on broken netlists

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
tile_netlist=$build/dsm_tile/final.v
tile_chains=$build/dsm_tile/reports/stitch.chains.rpt
top_netlist=$build/dsm_top/final.v
top_chains=$build/dsm_top/reports/stitch.chains.rpt
for input in "$tile_netlist" "$tile_chains" "$top_netlist" "$top_chains"; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "FAIL"
    exit 1
  fi
done
mkdir -p "$build/scan-flush" || { echo "FAIL"; exit 1; }
work=$(mktemp -d "$build/scan-flush/negative.XXXXXX") || { echo "FAIL"; exit 1; }
trap 'rm -rf "$work"' EXIT
cases=0
failed=0

# Expect a run to end in FAIL with lines that match every pattern
expect_fail() {
  local name=$1 patterns=$2 status pattern missing=""
  shift 2
  cases=$((cases + 1))
  "$@" > "$work/$name.log" 2>&1
  status=$?
  IFS='|' read -r -a list <<< "$patterns"
  for pattern in "${list[@]}"; do
    grep -Eq -- "$pattern" "$work/$name.log" || missing="$missing '$pattern'"
  done
  if [ $status -ne 0 ] && tail -n 1 "$work/$name.log" | grep -q "^FAIL" && [ -z "$missing" ]; then
    echo "  $name: the check failed as it must"
    for pattern in "${list[@]}"; do
      grep -E -m 1 -- "$pattern" "$work/$name.log" | sed 's/^/    /'
    done
  else
    echo "  $name: NOT DETECTED (exit $status, no line with$missing)"
    tail -n 5 "$work/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Copy a netlist with one pin swapped with another instance's, or cut when the second name is -
edit_netlist() {
  python3 - "$@" << 'PYTHON'
import re
import sys

source, target, pin, first, second = sys.argv[1:]

def connection(text, name):
    start = text.index("\\" + name.replace("\\", "") + " ")
    match = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, start)
    if match is None or text.find(";", start) < match.start():
        sys.exit(f"no {pin} pin on {name}")
    return match

text = open(source).read()
one = connection(text, first)
if second != "-":
    two = connection(text, second)
    for match, net in sorted([(one, two.group(1)), (two, one.group(1))], key=lambda item: -item[0].start()):
        text = text[:match.start(1)] + net + text[match.end(1):]
else:
    text = text[:one.start(1)] + "scan_cut" + text[one.end(1):]
    text = text.replace("\n wire ", "\n wire scan_cut;\n wire ", 1)
open(target, "w").write(text)
PYTHON
}

# Read a chain's first or last element from a report
element() {
  awk -v chain="$2" -v column="$3" '$1 == chain { print $column }' "$1"
}

# Check the good tile first
echo "scan flush negative test: good tile netlist"
cases=$((cases + 1))
if tools/sim/scan_flush.sh dsm_tile --out "$work/good" > "$work/good.log" 2>&1; then
  echo "  good: PASS as expected"
else
  echo "  good: the check fails on the good netlist"
  tail -n 5 "$work/good.log" | sed 's/^/    /'
  failed=$((failed + 1))
fi

echo "scan flush negative test: broken chains"

# Swap the scan inputs of chain 1's first and last flop
edit_netlist "$tile_netlist" "$work/swap.v" SI "$(element "$tile_chains" 1 5)" "$(element "$tile_chains" 1 6)" || failed=$((failed + 1))
expect_fail swap "^chain  1 .*FAIL: .*bits wrong|scan flops on no chain" \
  tools/sim/scan_flush.sh dsm_tile --netlist "$work/swap.v" --out "$work/swap"

# Cut the scan input of chain 3's last flop
edit_netlist "$tile_netlist" "$work/cut.v" SI "$(element "$tile_chains" 3 6)" - || failed=$((failed + 1))
expect_fail cut "^chain  3 .*FAIL: .*X/Z bits" \
  tools/sim/scan_flush.sh dsm_tile --netlist "$work/cut.v" --out "$work/cut"

# Cut the test enable of the tile's root clock gate
edit_netlist "$tile_netlist" "$work/gate.v" SE "u_core_gate.u_icg" - || failed=$((failed + 1))
expect_fail gate_enable "scan_en misses 1 SE pin,|^chain  [0-3] .*FAIL" \
  tools/sim/scan_flush.sh dsm_tile --netlist "$work/gate.v" --out "$work/gate"

# Swap the scan inputs of the top's chain 10 first and last flop
edit_netlist "$top_netlist" "$work/top_swap.v" SI "$(element "$top_chains" 10 5)" "$(element "$top_chains" 10 6)" || failed=$((failed + 1))
expect_fail top_swap "^chain 10 .*FAIL: .*bits wrong" \
  tools/sim/scan_flush.sh dsm_top --netlist "$work/top_swap.v" --out "$work/top_swap"

# Claim one flop more on chain 0 in the report
awk '$1 == "0" { $3 = $3 + 1 } { print }' "$tile_chains" > "$work/long.rpt"
length=$(awk '$1 == "0" { print $3 }' "$tile_chains")
expect_fail long_report "^chain  0 .*FAIL: .*pattern arrives after $length cycles" \
  tools/sim/scan_flush.sh dsm_tile --chains "$work/long.rpt" --out "$work/long_report"

# Use a cell that has no model
sed '0,/BUFx2_ASAP7_75t_L/s//NOCELLx1_ASAP7_75t_L/' "$tile_netlist" > "$work/unknown_cell.v"
expect_fail unknown_cell "simulator exited with [1-9]" \
  tools/sim/scan_flush.sh dsm_tile --netlist "$work/unknown_cell.v" --out "$work/unknown_cell"

# Point at a netlist that is not there
expect_fail missing_netlist "missing netlist" \
  tools/sim/scan_flush.sh dsm_tile --netlist "$work/none.v" --out "$work/missing"

# Judge a log that stops early
if [ -f "$work/good/sim.log" ]; then
  head -n 100 "$work/good/sim.log" > "$work/short.log"
  expect_fail short_log "did not reach its end" \
    python3 scripts/scan_flush.py judge --out "$work/good" --log "$work/short.log"
else
  cases=$((cases + 1))
  echo "  short_log: no good log to cut"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "FAIL: $failed of $cases cases went wrong"
  exit 1
fi
echo "PASS: the check passed the good tile and failed all $((cases - 1)) bad inputs"
