#!/bin/bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$BUILD_DIR/equiv")
rm -rf "$work"
mkdir -p "$work/in"

echo "== reference from the RTL"
libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$lib")
done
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
    -e "s|@LIBERTY@|$(quoted $SLOW_LIB_FILES)|" \
    -e "s|@CLOCKS@|$(quoted $CLOCK_PORTS)|" \
    -e "s|@SCAN_ENABLE@|$SCAN_ENABLE_PORT|" \
    -e "s|@IGNORED@|$(quoted $TAP_CELL_NAME)|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/equiv.yaml > "$work/job.yaml"

echo "== proof"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -n 5 equiv.log | sed 's/^/== /'
if [ "$status" -ne 0 ]; then
  echo "== FAIL: equivalence ended with $status"
  exit 1
fi
echo "== equivalent"
