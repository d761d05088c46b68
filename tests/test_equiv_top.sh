#!/bin/bash
# Top equivalence on bad netlists

set -u
cd "$(dirname "$0")/.."

netlist=build/dsm_top/place.v
stages=build/dsm_top/synth_stages
tile_view=build/dsm_tile/views/dsm_tile_slow.lib
scratch=build/equiv-test
threads=${THREADS:-8}
total=0
failed=0

# Check the placed top and the tile's view before anything is derived from them
for input in $netlist $stages $tile_view; do
  if [ ! -e "$input" ]; then
    echo "FAIL test_equiv_top: no $input (run make place LEVEL=dsm_top)"
    exit 1
  fi
done
rm -rf $scratch
mkdir -p $scratch

# Run the top's equivalence recipe on the netlist of a case folder
# The case netlist is marked old, so that make never rebuilds it from a placement.
run_check() {
  local folder=$scratch/$1
  shift
  mkdir -p "$folder/logs"
  make --no-print-directory -f flow/lib/flow.mk LEVEL=dsm_top THREADS="$threads" BUILD_DIR="$folder" \
    SYNTH_STAGES=$stages -o "$folder/place.v" "$@" equiv > "$folder.log" 2>&1
}

# Run a case that must pass
expect_pass() {
  local name=$1 start=$SECONDS
  shift
  total=$((total + 1))
  echo "== $name"
  if run_check "$name" "$@" && grep -q '^== equivalent$' "$scratch/$name.log"; then
    echo "PASS $name: equivalent in $((SECONDS - start)) s"
  else
    grep '^== ' "$scratch/$name.log" | tail -n 8
    echo "FAIL $name: the check fails on the placed top"
    failed=$((failed + 1))
  fi
}

# Run a case that must fail with the given outcome, and with a line that matches the pattern
expect_fail() {
  local name=$1 outcome=$2 pattern=$3 start=$SECONDS status found
  shift 3
  total=$((total + 1))
  echo "== $name"
  run_check "$name" "$@"
  status=$?
  found=$(grep -m 1 -F "== FAIL: $outcome" "$scratch/$name.log")
  if [ "$status" -ne 0 ] && [ -n "$found" ] && grep -Eq -- "$pattern" "$scratch/$name.log"; then
    echo "PASS $name: ${found#== } in $((SECONDS - start)) s"
    grep -E -m 1 -- "$pattern" "$scratch/$name.log" | cut -c 1-160 | sed 's/^/    /'
  else
    grep '^== ' "$scratch/$name.log" | tail -n 8
    echo "FAIL $name: exit status $status, no line 'FAIL: $outcome' with '$pattern'"
    failed=$((failed + 1))
  fi
}

# Copy the netlist with one tile pin inverted, or with two pins of one tile swapped
edit_netlist() {
  python3 - "$netlist" "$@" << 'PYTHON'
import re
import sys

source, target, action, tile, pin, first, second = sys.argv[1:]
text = open(source).read()
start = text.index(f"dsm_tile \\g_tile[{tile}].u_tile ")
end = text.index(";", start)
instance = text[start:end]
match = re.search(rf"\.{pin}\(\{{([^}}]*)\}}\)", instance)
if match is None:
    sys.exit(f"no bus {pin} on tile {tile}")
nets = [net.strip() for net in match.group(1).split(",")]
width = len(nets)
first, second = width - 1 - int(first), width - 1 - int(second)

if action == "invert":
    driver = nets[first]
    nets[first] = "equiv_test_inverted"
    cell = f" INVx1_ASAP7_75t_L equiv_test_inverter (.A({driver}),\n    .Y(equiv_test_inverted));\n"
    text = text.replace("\n wire ", "\n wire equiv_test_inverted;\n wire ", 1)
    text = re.sub(r"\nendmodule", "\n" + cell + "endmodule", text, count=1)
    start = text.index(f"dsm_tile \\g_tile[{tile}].u_tile ")
    end = text.index(";", start)
    instance = text[start:end]
    match = re.search(rf"\.{pin}\(\{{([^}}]*)\}}\)", instance)
else:
    nets[first], nets[second] = nets[second], nets[first]

bus = ",\n    ".join(nets)
instance = instance[:match.start(1)] + bus + instance[match.end(1):]
text = text[:start] + instance + text[end:]
open(target, "w").write(text)
PYTHON
}

# Good netlist, with 20 minutes for the proof
# The proof ends in 1.5 to 3.5 minutes on 4 threads, but one search stalled for more than 10, so a
# stall fails this case instead of holding the test for the job's hour.
mkdir -p $scratch/good
ln -s "$(realpath $netlist)" $scratch/good/place.v
expect_pass good EQUIV_BUDGET_S=1200

# Invert bit 10 of tile 3's broadcast I input, one gate more in the top's own logic
mkdir -p $scratch/inverted-broadcast
edit_netlist $scratch/inverted-broadcast/place.v invert 3 bcast_i 10 10 || exit 1
expect_fail inverted-broadcast "not equivalent" "difference at g_tile.3.\.u_tile\.bcast_i.10."

# Swap bits 0 and 1 of tile 12's broadcast Q input
mkdir -p $scratch/swapped-pins
edit_netlist $scratch/swapped-pins/place.v swap 12 bcast_q 0 1 || exit 1
expect_fail swapped-pins "not equivalent" "difference at g_tile.12.\.u_tile\.bcast_q.[01]."

# Cut the netlist off halfway
mkdir -p $scratch/cut-netlist
lines=$(wc -l < $netlist)
head -n $((lines / 2)) $netlist > $scratch/cut-netlist/place.v
expect_fail cut-netlist "netlist refused" "^== FAIL"

# Leave the tile's timing view out of the libraries
mkdir -p $scratch/missing-view
libraries=$(make -s -f flow/lib/flow.mk LEVEL=dsm_top --eval 'slow-libraries: ; @echo $(SLOW_LIB_FILES)' \
  slow-libraries)
ln -s "$(realpath $netlist)" $scratch/missing-view/place.v
expect_fail missing-view "no Liberty file" "missing-view/views/dsm_tile_slow.lib" \
  SLOW_LIB_FILES="${libraries/$tile_view/$scratch/missing-view/views/dsm_tile_slow.lib}"

# Stop the proof after 5 s, long before it can end
mkdir -p $scratch/no-answer
ln -s "$(realpath $netlist)" $scratch/no-answer/place.v
expect_fail no-answer "no answer" "^== FAIL" EQUIV_BUDGET_S=5

if [ "$failed" -ne 0 ]; then
  echo "FAIL test_equiv_top: $failed of $total cases"
  exit 1
fi
echo "PASS test_equiv_top: $total cases"
