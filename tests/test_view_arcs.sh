#!/usr/bin/env bash
# View arc comparison against faulty inputs

set -u -o pipefail

views=${1:-build/dsm_top/handoff}
routed=${2:-build/view-arcs}
design=dsm_top
ports="drive_data[0] status_run frame_sync ring_in_valid ring_out_valid"
shift_ports="scan_in[0] scan_in[4] scan_out[0] scan_out[4] scan_out[12]"
inputs="${design}_slow.lib ${design}_fast.lib $design.func.sdc ${design}_shift_slow.lib ${design}_shift_fast.lib \
  $design.shift.sdc"
reports="routed_SS.rpt routed_FF.rpt routed_shift_SS.rpt routed_shift_FF.rpt"

# Check the inputs before anything is derived from them
for input in $(for file in $inputs; do echo "$views/$file"; done) $(for file in $reports; do echo "$routed/$file"; done); do
  if [ ! -s "$input" ]; then
    echo "FAIL: no input $input"
    exit 1
  fi
done

work=$(mktemp -d "${TMPDIR:-/tmp}/test_view_arcs.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Link the good inputs into a new folder
fresh_copy() {
  local folder=$work/$1
  mkdir -p "$folder"
  for file in $(for name in $inputs; do echo "$views/$name"; done) $(for name in $reports; do echo "$routed/$name"; done); do
    ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

# Replace a linked input by an edited file of its own
edit_input() {
  local file=$1
  shift
  local edited=$file.edited
  "$@" < "$file" > "$edited" || { echo "FAIL: could not edit $file"; exit 1; }
  rm -f "$file"
  mv "$edited" "$file"
}

# Compare with a loose tolerance, so that the good inputs pass and each fault below stands alone
run_compare() {
  local folder=$1
  python3 scripts/compare_view_arcs.py --design $design --sdc "$folder/$design.func.sdc" --ports $ports \
    --view "SS=$folder/${design}_slow.lib" --routed "SS=$folder/routed_SS.rpt" \
    --view "FF=$folder/${design}_fast.lib" --routed "FF=$folder/routed_FF.rpt" --tolerance 15 > "$folder.log" 2>&1
}

# Compare the shift views on the scan ports
run_compare_shift() {
  local folder=$1
  python3 scripts/compare_view_arcs.py --design $design --mode shift --sdc "$folder/$design.shift.sdc" \
    --ports $shift_ports --view "SS=$folder/${design}_shift_slow.lib" --routed "SS=$folder/routed_shift_SS.rpt" \
    --view "FF=$folder/${design}_shift_fast.lib" --routed "FF=$folder/routed_shift_FF.rpt" --tolerance 15 \
    > "$folder.log" 2>&1
}

# Expect the comparison to fail on a case, with the given message
expect_failure() {
  local name=$1 message=$2 folder=$3 compare=${4:-run_compare}
  echo "== $name"
  if $compare "$folder"; then
    echo "   the comparison passed"
    failures=$((failures + 1))
  elif ! tail -n 1 "$folder.log" | grep -q '^FAIL'; then
    echo "   the comparison failed without a final FAIL line"
    failures=$((failures + 1))
  elif ! grep -qF -- "$message" "$folder.log"; then
    echo "   the comparison failed, but not with '$message':"
    grep '^FAIL' "$folder.log" | head -n 5 | sed 's/^/   /'
    failures=$((failures + 1))
  else
    echo "   failed as expected: $(grep -m 1 -F -- "$message" "$folder.log")"
  fi
}

# Compare the good inputs first
echo "== good inputs"
good=$(fresh_copy good)
if ! run_compare "$good"; then
  grep '^FAIL' "$good.log" | head -n 10 | sed 's/^/   /'
  echo "FAIL: the good inputs do not pass, so no fault can be told apart"
  exit 1
fi
echo "   $(tail -n 1 "$good.log")"
good_shift=$(fresh_copy good_shift)
if ! run_compare_shift "$good_shift"; then
  grep '^FAIL' "$good_shift.log" | head -n 10 | sed 's/^/   /'
  echo "FAIL: the good shift inputs do not pass, so no fault can be told apart"
  exit 1
fi
echo "   $(tail -n 1 "$good_shift.log")"

# Shift a table of one timing group of a pin by a number of ps
# The group is the one of the given kind that has (early) or lacks (late) an sdf_cond.
shift_tables() {
  python3 -c '
import re, sys
pin, kind, sense, step, tables = sys.argv[1:]
text = sys.stdin.read()
start = text.index(f"pin(\"{pin}\")")
while True:
    start = text.index("      timing()", start + 1)
    end = text.index("\n      }", start)
    body = text[start:end]
    if f"timing_type : {kind};" in body and ("sdf_cond" in body) == (sense == "early"):
        break
moved = lambda row: ",".join(f"{float(value) + float(step):g}" for value in row.group(0).split(","))
values = lambda table: re.sub(r"(?<=\")[-\d.,]+(?=\")", moved, table.group(0))
body = re.sub(rf"({tables})\(.*?\}}", values, body, flags=re.S)
sys.stdout.write(text[:start] + body + text[end:])' "$@"
}

# Delete the late clock-to-output arc of drive_data[0] from the slow view
# The late arc is the timing group without an sdf_cond.
folder=$(fresh_copy deleted_arc)
edit_input "$folder/${design}_slow.lib" awk '
  /^    pin\("drive_data\[0\]"\)/ { inside = 1 }
  inside && /^      timing\(\)/ { held = $0 "\n"; group = 1; early = 0; next }
  group { held = held $0 "\n"; if (/sdf_cond/) early = 1; if (/^      }/) { group = 0; if (early) printf "%s", held }; next }
  inside && /^    }/ { inside = 0 }
  { print }'
expect_failure "slow view without the late arc of drive_data[0]" "drive_data[0] has 0 late rising_edge arcs" "$folder"

# Delete the earliest insertion of clk from the fast view
folder=$(fresh_copy no_insertion)
edit_input "$folder/${design}_fast.lib" awk '
  /^    pin\("clk"\)/ { inside = 1 }
  inside && /^      timing\(\)/ { held = $0 "\n"; group = 1; tree = 0; next }
  group { held = held $0 "\n"; if (/min_clock_tree_path/) tree = 1; if (/^      }/) { group = 0; if (!tree) printf "%s", held }; next }
  inside && /^    }/ { inside = 0 }
  { print }'
expect_failure "fast view without the earliest insertion of clk" "clk has 0 min_clock_tree_path arcs" "$folder"

# Make the late arc of drive_data[0] 30 ps faster in the slow view
folder=$(fresh_copy fast_arc)
edit_input "$folder/${design}_slow.lib" python3 -c '
import re, sys
text = sys.stdin.read()
pin = text.index("pin(\"drive_data[0]\")")
start = pin
while True:
    start = text.index("      timing()", start + 1)
    end = text.index("\n      }", start)
    if "sdf_cond" not in text[start:end]:
        break
faster = lambda row: ",".join(f"{float(value) - 30:g}" for value in row.group(0).split(","))
tables = lambda table: re.sub(r"(?<=\")[-\d.,]+(?=\")", faster, table.group(0))
body = re.sub(r"cell_(rise|fall)\(.*?\}", tables, text[start:end], flags=re.S)
sys.stdout.write(text[:start] + body + text[end:])'
expect_failure "slow view with a late arc 30 ps fast" "drive_data[0] at SS: the view's clock to output, late arc is" "$folder"

# Make the late arc of scan_out[0], launched by its lockup latch on the falling edge, 30 ps faster in the
# slow shift view
folder=$(fresh_copy fast_scan_arc)
edit_input "$folder/${design}_shift_slow.lib" shift_tables "scan_out[0]" falling_edge late -30 "cell_rise|cell_fall"
expect_failure "slow shift view with a late scan_out arc 30 ps fast" \
  "scan_out[0] at SS: the view's clock to output, late arc is" "$folder" run_compare_shift

# Make the setup arc of scan_in[4] 30 ps slower in the fast shift view, which must pass with a note
# The bar is one-sided: a pessimistic arc is listed and does not fail.
echo "== fast shift view with a setup arc of scan_in[4] 30 ps pessimistic"
folder=$(fresh_copy slow_scan_setup)
edit_input "$folder/${design}_shift_fast.lib" shift_tables "scan_in[4]" setup_rising late 30 \
  "rise_constraint|fall_constraint"
if ! run_compare_shift "$folder"; then
  echo "   the comparison failed on a pessimistic arc:"
  grep '^FAIL' "$folder.log" | head -n 5 | sed 's/^/   /'
  failures=$((failures + 1))
elif ! grep -q "^== note: scan_in\[4\] at FF: the view's setup arc is .* pessimistic" "$folder.log"; then
  echo "   the comparison passed without a note on the pessimistic arc"
  failures=$((failures + 1))
else
  echo "   passed with a note as expected: $(grep -m 1 '^== note: scan_in\[4\]' "$folder.log")"
fi

# Cut the slow routed report short
folder=$(fresh_copy cut_report)
edit_input "$folder/routed_SS.rpt" head -n 20
expect_failure "routed report cut short" "stops early" "$folder"

# Remove the nominal setup path of frame_sync from the fast routed report
folder=$(fresh_copy missing_path)
edit_input "$folder/routed_FF.rpt" grep -v '^input nominal frame_sync max '
expect_failure "routed report without a path" "has no nominal max path at frame_sync" "$folder"

# Put a slack that the timer could not give into the slow routed report
folder=$(fresh_copy unparsed_line)
edit_input "$folder/routed_SS.rpt" sed -E 's/^(output derated status_run max \S+) \S+/\1 n\/a/'
expect_failure "routed report with an unparsed slack" "unparsed line" "$folder"

# Change a reported slack, so that it no longer follows from the path's parts
folder=$(fresh_copy wrong_slack)
edit_input "$folder/routed_SS.rpt" awk '$1 == "input" && $2 == "derated" && $3 == "frame_sync" && $4 == "max" { $8 = $8 + 10 } { print }'
expect_failure "routed report whose slack disagrees with its parts" "the setup slack of frame_sync is" "$folder"

# Take the load of status_run out of the hand-off constraints
folder=$(fresh_copy no_load)
edit_input "$folder/$design.func.sdc" grep -v 'set_load .*{status_run}'
expect_failure "constraints without the load of status_run" "gives output status_run no load" "$folder"

# Leave out the fast routed report
folder=$(fresh_copy missing_report)
rm "$folder/routed_FF.rpt"
expect_failure "missing routed report" "no routed report" "$folder"

# Run the timer on a tile netlist that does not exist
echo "== timer run without the tile netlist"
folder=$work/no_netlist
mkdir -p "$folder"
if ARCS_CORNER=SS ARCS_MODE=func ARCS_SLEW=20 ARCS_WORK="$folder" ARCS_REPORT="$folder/routed_SS.rpt" ARCS_LIB_FILES="" \
  ARCS_TILE_NETLIST="$folder/missing.v" ARCS_TOP_NETLIST="$folder/missing.v" ARCS_TILE_SPEF="$folder/missing.spef" \
  ARCS_TOP_SPEF="$folder/missing.spef" ARCS_SDC=constraints/$design.func.sdc ARCS_HANDOFF_SDC="$views/$design.func.sdc" \
  ARCS_PORTS="$ports" timeout 300 sta -no_splash -exit flow/lib/view_arcs.tcl > "$folder.log" 2>&1; then
  echo "   the timer run passed"
  failures=$((failures + 1))
elif [ -e "$folder/routed_SS.rpt" ]; then
  echo "   the timer run failed, but left a report"
  failures=$((failures + 1))
else
  echo "   failed as expected: $(grep -m 1 '^Error' "$folder.log")"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures faulty inputs were not caught"
  exit 1
fi
echo "PASS: the view arc comparison fails on every faulty input"
