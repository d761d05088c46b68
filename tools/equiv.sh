#!/bin/bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

# Report a stop of any step as a failed check
trap 'echo "== FAIL: could not run (line $LINENO)"' ERR

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$BUILD_DIR/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# Take each Liberty file by its real path
# eqcheck reads the job from its own folder and refuses links, so a macro's timing view under build/
# (such as the tile's at the top) is not found by the path that the flow gives.
liberty=()
libs=()
for lib in $SLOW_LIB_FILES; do
  if [ ! -s "$lib" ]; then
    echo "== FAIL: no Liberty file $lib"
    exit 1
  fi
  liberty+=("$(realpath "$lib")")
  libs+=(--lib "$lib")
done

echo "== reference from the RTL"
gatesyn ref --threads "$THREADS" --top "$DESIGN_NAME" "${libs[@]}" \
  --remove-port "$SCAN_OUTPUT_PORT" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $VERILOG_FILES
# Show the findings other than names in use
grep -v -E '^(wire|memory|module|file|box)\b' "$work/in/ref.findings" | sed 's/^/== finding /' || true

# Until the chains are stitched the scan inputs are open. With scan_en held at 0 they are not read,
# so the copy ties them low.
echo "== netlist without scan outputs"
python3 tools/equiv_netlist.py --remove-port "$SCAN_OUTPUT_PORT" --tie-open SDF:SI \
  "$BUILD_DIR/place.v" "$work/in/net.v" | sed 's/^/== /'
cp -r "$SYNTH_STAGES" "$work/in/stages"

quoted() {
  local list=""
  for word in "$@"; do
    list+="${list:+, }'$word'"
  done
  echo "$list"
}

sed -e "s|@TOP@|$DESIGN_NAME|" \
    -e "s|@LIBERTY@|$(quoted "${liberty[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $CLOCK_PORTS)|" \
    -e "s|@SCAN_ENABLE@|$SCAN_ENABLE_PORT|" \
    -e "s|@IGNORED@|$(quoted $TAP_CELL_NAME)|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET_S:-3600}|" \
    tools/equiv.yaml > "$work/job.yaml"

echo "== proof"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -n 5 equiv.log | sed 's/^/== /'

# Name the outcome and the first differing points from the report
python3 - report.json << 'PYTHON' | sed 's/^/== /' || true
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
print(f"outputs compared {counted.get('outputs_compared')}, box pins compared {counted.get('box_pins_compared')}")
for difference in report.get("comparison", {}).get("differences", [])[:8]:
    print(f"difference at {difference.get('golden')} (netlist {difference.get('candidate')}), "
          f"{difference.get('frames')} frames")
PYTHON
case $status in
  0) echo "== equivalent"; exit 0 ;;
  1) outcome="not equivalent" ;;
  2) outcome="no answer" ;;
  3) outcome="netlist refused" ;;
  4) outcome="job, library or reference refused" ;;
  *) outcome="could not run" ;;
esac
echo "== FAIL: $outcome (exit $status)"
exit 1
