#!/usr/bin/env bash
# Hand-off check against faulty views

set -u -o pipefail

handoff=${1:-build/dsm_top/handoff}
def_file=${2:-build/dsm_top/final.def}
tech_lef=${3:-$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
slow_libs=${4:-$(echo "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)}
flow_lefs="$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef build/dsm_tile/views/dsm_tile.lef"
cell_lefs=${5:-${SC_LEF:-$flow_lefs}}
design=dsm_top
macros=dsm_tile

# Check the inputs before anything is derived from them
for input in "$handoff/$design.manifest.md5" "$def_file" "$tech_lef" $slow_libs $cell_lefs; do
  if [ ! -s "$input" ]; then
    echo "FAIL: no input $input"
    exit 1
  fi
done

work=$(mktemp -d "${TMPDIR:-/tmp}/test_handoff.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Link every view of the good hand-off into a new folder
fresh_copy() {
  local folder=$work/$1
  mkdir -p "$folder"
  for file in "$handoff"/*; do
    ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

# Replace a linked view by an edited file of its own
edit_view() {
  local file=$1
  shift
  local edited=$file.edited
  "$@" < "$file" > "$edited" || { echo "FAIL: could not edit $file"; exit 1; }
  rm -f "$file"
  mv "$edited" "$file"
}

renew_manifest() {
  (cd "$1" && rm -f $design.manifest.md5 && md5sum $(ls) > $design.manifest.md5.new \
    && mv $design.manifest.md5.new $design.manifest.md5)
}

run_check() {
  python3 scripts/check_handoff.py --dir "$1" --design $design --def "${2:-$def_file}" --tech-lef "$tech_lef" \
    --lef $cell_lefs --macros $macros > "$1.log" 2>&1
}

# Expect the check to fail on a case, with the given message
expect_failure() {
  local name=$1 message=$2 folder=$3 def=${4:-$def_file}
  echo "== $name"
  if run_check "$folder" "$def"; then
    echo "   the check passed"
    failures=$((failures + 1))
  elif ! tail -n 1 "$folder.log" | grep -q '^FAIL'; then
    echo "   the check failed without a final FAIL line"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$folder.log"; then
    echo "   the check failed, but not with '$message':"
    grep '^FAIL' "$folder.log" | head -n 5 | sed 's/^/   /'
    failures=$((failures + 1))
  else
    echo "   failed as expected: $(grep -m 1 -- "$message" "$folder.log")"
  fi
}

# Check the good hand-off first, so that each fault below is the only one
echo "== good hand-off"
good=$(fresh_copy good)
if ! run_check "$good"; then
  grep '^FAIL' "$good.log" | head -n 10 | sed 's/^/   /'
  echo "FAIL: the hand-off in $handoff does not pass, so no fault can be told apart"
  exit 1
fi
echo "   $(tail -n 1 "$good.log")"

# Block every M7 track, as a plain abstract does
folder=$(fresh_copy blocked_m7)
edit_view "$folder/$design.lef" awk '
  /^ *LAYER M7( DESIGNRULEWIDTH [0-9.]+)? *;/ && !done { print; getline; print "     RECT 0 0 100000 100000 ;"; done = 1 }
  { print }'
renew_manifest "$folder"
expect_failure "abstract that blocks every M7 track" "covers the reserved track" "$folder"

# Let the strips between reserved tracks count as wide metal
folder=$(fresh_copy wide_strips)
edit_view "$folder/$design.lef" sed 's/^\( *LAYER M7\) DESIGNRULEWIDTH [0-9.]* ;/\1 ;/'
renew_manifest "$folder"
expect_failure "abstract whose M7 strips count as wide metal" "than the spacing of the obstruction's width" "$folder"

# Move the clock pin of the abstract away from its place in the layout
folder=$(fresh_copy moved_pin)
edit_view "$folder/$design.lef" awk '
  /^  PIN clk$/ { inside = 1 }
  inside && $1 == "RECT" { $3 += 1; $5 += 1; inside = 0; print "        " $0; next }
  { print }'
renew_manifest "$folder"
expect_failure "abstract with clk moved by 1 um" "labelled as the abstract's pin clk" "$folder"

# Drop a pin from the fast timing view
folder=$(fresh_copy missing_pin)
edit_view "$folder/${design}_fast.lib" awk '
  /^    pin\("frame_sync"\)/ { skip = 1 }
  skip && /^    }/ { skip = 0; next }
  !skip { print }'
renew_manifest "$folder"
expect_failure "timing view without frame_sync" "${design}_fast.lib lacks pin frame_sync" "$folder"

# Give the fast view the slow clock-to-output
folder=$(fresh_copy mixed_corners)
rm -f "$folder/${design}_fast.lib"
sed "s/^library (${design}_slow)/library (${design}_fast)/" "$handoff/${design}_slow.lib" > "$folder/${design}_fast.lib"
renew_manifest "$folder"
expect_failure "fast view with the slow clock-to-output" "slow and fast have the same clock-to-output" "$folder"

# Strip the scan_en arcs from the fast shift view
folder=$(fresh_copy shift_without_scan_en)
edit_view "$folder/${design}_shift_fast.lib" awk '
  /^    pin\("scan_en"\)/ { inside = 1 }
  inside && /^      timing\(\)/ { skip = 1 }
  skip { if (/^      }/) skip = 0; next }
  inside && /^    }/ { inside = 0 }
  { print }'
renew_manifest "$folder"
expect_failure "shift view without scan_en arcs" "${design}_shift_fast.lib has no setup arc on scan_en" "$folder"

# Hand off the func view as the slow shift view
folder=$(fresh_copy func_as_shift)
rm -f "$folder/${design}_shift_slow.lib"
sed "s/^library (${design}_slow)/library (${design}_shift_slow)/" "$handoff/${design}_slow.lib" \
  > "$folder/${design}_shift_slow.lib"
renew_manifest "$folder"
expect_failure "func view as the shift view" "${design}_shift_slow.lib has no hold arc on scan_en" "$folder"

# Relate the scan arcs of chain 4 to clk in the typical shift view
folder=$(fresh_copy scan_on_wrong_clock)
edit_view "$folder/${design}_shift_typical.lib" awk '
  /^    pin\("scan_in\[4\]"\)/ { inside = 1 }
  inside && /related_pin : "ring_clk"/ { sub(/"ring_clk"/, "\"clk\"") }
  inside && /^    }/ { inside = 0 }
  { print }'
renew_manifest "$folder"
expect_failure "chain 4 timed on clk" "relates the setup arc of scan_in\[4\] to \['clk'\]" "$folder"

# Give the fast shift view the slow delays
folder=$(fresh_copy mixed_shift_corners)
rm -f "$folder/${design}_shift_fast.lib"
sed "s/^library (${design}_shift_slow)/library (${design}_shift_fast)/" "$handoff/${design}_shift_slow.lib" \
  > "$folder/${design}_shift_fast.lib"
renew_manifest "$folder"
expect_failure "fast shift view with the slow delays" "median scan_out clock-to-output of ${design}_shift typical" "$folder"

# Leave out a shift view
folder=$(fresh_copy missing_shift_view)
rm -f "$folder/${design}_shift_typical.lib"
renew_manifest "$folder"
expect_failure "no typical shift view" "${design}_shift_typical.lib is missing" "$folder"

# Leave out the netlist
folder=$(fresh_copy missing_netlist)
rm -f "$folder/$design.v"
renew_manifest "$folder"
expect_failure "no netlist" "$design.v is missing" "$folder"

# Leave the shift constraints empty
folder=$(fresh_copy empty_sdc)
rm -f "$folder/$design.shift.sdc"
: > "$folder/$design.shift.sdc"
renew_manifest "$folder"
expect_failure "empty shift constraints" "$design.shift.sdc is empty" "$folder"

# Change a view after the manifest was written
folder=$(fresh_copy stale_manifest)
edit_view "$folder/$design.func.sdc" sed '$a # edited'
expect_failure "view changed after the manifest" "$design.func.sdc differs from its md5" "$folder"

# Put a statement into the abstract that the check does not know
folder=$(fresh_copy unparsed_lef)
edit_view "$folder/$design.lef" sed "s/^  CLASS BLOCK ;/  CLASS BLOCK ;\n  UNKNOWN_STATEMENT 1 ;/"
renew_manifest "$folder"
expect_failure "unknown LEF statement" "Lef parser has encountered an error" "$folder"

# Draw an M7 wire on the third reserved track of the layout
folder=$(fresh_copy wire_on_track)
rm -f "$folder/$design.gds"
python3 - "$handoff/$design.gds" "$folder/$design.gds" "$def_file" "$design" <<'EOF' || { echo "FAIL: could not edit the GDS"; exit 1; }
import re
import struct
import sys

source, target, def_file, design = sys.argv[1:]
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7 ;", line)
        if match:
            break
start, step = int(match.group(1)), int(match.group(2))
x = start + 6 * step

data = open(source, "rb").read()
position = 0
scale = None
inside = False
while True:
    length, record = struct.unpack_from(">HB", data, position)
    body = data[position + 4:position + length]
    if record == 0x03:
        exponent = (body[8] & 0x7F) - 64
        metres = int.from_bytes(body[9:16], "big") / float(1 << 56) * 16.0 ** exponent
        scale = 1e-9 / metres
    if record == 0x06:
        inside = body.rstrip(b"\0").decode() == design
    if record == 0x07 and inside:
        break
    position += length

def record(kind, data_type, payload):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload

x1, x2, y1, y2 = (round(value * scale) for value in (x - 16, x + 16, 1000, 3000))
points = struct.pack(">10i", x1, y1, x2, y1, x2, y2, x1, y2, x1, y1)
shape = record(0x08, 0, b"") + record(0x0D, 2, struct.pack(">h", 70)) + record(0x0E, 2, struct.pack(">h", 0)) \
    + record(0x10, 3, points) + record(0x11, 0, b"")
open(target, "wb").write(data[:position] + shape + data[position:])
EOF
renew_manifest "$folder"
expect_failure "M7 wire on a reserved track" "lies on a reserved track" "$folder"

# Check without the layout's DEF
folder=$(fresh_copy missing_def)
expect_failure "missing DEF" "No such file" "$folder" "$work/missing.def"

# Cut the layout's DEF off halfway
folder=$(fresh_copy cut_def)
head -n $(($(wc -l < "$def_file") / 2)) "$def_file" > "$work/cut.def"
expect_failure "DEF cut off halfway" "OpenROAD could not read $work/cut.def" "$folder" "$work/cut.def"

# Time the views of a folder at SS in the given modes
run_timing() {
  local folder=$1
  shift
  python3 scripts/handoff_timing.py --dir "$folder" --design $design --work "$folder.timing" --corners slow \
    --modes "$@" --libs "slow=$slow_libs" > "$folder.timing.log" 2>&1
}

# Expect the view timing to fail on a case, with the given message
expect_timing_failure() {
  local name=$1 message=$2 folder=$3
  shift 3
  echo "== $name"
  if run_timing "$folder" "$@"; then
    echo "   the view timing passed"
    failures=$((failures + 1))
  elif ! tail -n 1 "$folder.timing.log" | grep -q '^FAIL'; then
    echo "   the view timing failed without a final FAIL line"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$folder.timing.log"; then
    echo "   the view timing failed, but not with '$message':"
    grep '^FAIL' "$folder.timing.log" | head -n 5 | sed 's/^/   /'
    failures=$((failures + 1))
  else
    echo "   failed as expected: $(grep -m 1 -- "$message" "$folder.timing.log")"
  fi
}

# Time the good views first, so that each fault below is the only one
echo "== view timing of the good hand-off"
if ! run_timing "$good" func shift; then
  grep '^FAIL' "$good.timing.log" | head -n 10 | sed 's/^/   /'
  echo "FAIL: the views in $handoff do not pass the view timing, so no fault can be told apart"
  exit 1
fi
echo "   $(tail -n 1 "$good.timing.log")"

# Strip the scan_out arcs from the slow shift view
folder=$(fresh_copy shift_without_scan_out)
edit_view "$folder/${design}_shift_slow.lib" awk '
  /^    pin\("scan_out\[[0-9]+\]"\)/ { inside = 1 }
  inside && /^      timing\(\)/ { skip = 1 }
  skip { if (/^      }/) skip = 0; next }
  inside && /^    }/ { inside = 0 }
  { print }'
expect_timing_failure "shift view without scan_out arcs" "scan_out (clk) is unconstrained" "$folder" shift

# Move the frame_sync budget past the core period
folder=$(fresh_copy late_frame_sync)
edit_view "$folder/$design.func.sdc" sed 's/^set_input_delay 610.0000 \(.*frame_sync\)/set_input_delay 1100.0000 \1/'
expect_timing_failure "frame_sync arriving after the period" "frame_sync misses its setup budget" "$folder" func

# Add a constraint that the chip-side copy does not know
folder=$(fresh_copy unknown_constraint)
edit_view "$folder/$design.shift.sdc" sed '$a set_max_transition 50 [current_design]'
expect_timing_failure "unknown constraint" "does not know: set_max_transition" "$folder" shift

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures faulty hand-offs were not caught"
  exit 1
fi
echo "PASS: the hand-off check and the view timing fail on every faulty hand-off"
