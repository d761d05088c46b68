#!/bin/sh
# Floorplan check on bad inputs

set -u
cd "$(dirname "$0")/.."
scratch=build/floorplan-test
tile_def=build/dsm_tile/place.def
top_def=build/dsm_top/place.def
total=0
failed=0

# Check the placed levels before anything is derived from them
for input in $tile_def $top_def; do
  if [ ! -s "$input" ]; then
    echo "FAIL test_floorplan: no placed DEF $input (run make place for its level)"
    exit 1
  fi
done
rm -rf $scratch
mkdir -p $scratch

# Run the check-floorplan recipe of a level on the DEF of a case folder
# The case DEF is marked old, so that make never rebuilds or replaces it.
run_check() {
  level=$1
  folder=$scratch/$2
  mkdir -p "$folder/reports"
  make --no-print-directory -f flow/lib/flow.mk LEVEL="$level" THREADS=8 BUILD_DIR="$folder" \
    SYNTH_NETLIST="build/$level/synth.v" -o "$folder/place.def" check-floorplan > "$folder.log" 2>&1
}

# Run a case that must pass
expect_pass() {
  name=$1
  level=$2
  total=$((total + 1))
  echo "== $name"
  if run_check "$level" "$name"; then
    echo "PASS $name: $(grep -c '^PASS' "$scratch/$name.log") checks pass, $(tail -n 1 "$scratch/$name.log")"
  else
    grep '^FAIL' "$scratch/$name.log" | head -n 5
    echo "FAIL $name: the check fails on the placed $level"
    failed=$((failed + 1))
  fi
}

# Run a case that must fail, with the given FAIL line
expect_fail() {
  name=$1
  level=$2
  line=$3
  total=$((total + 1))
  echo "== $name"
  run_check "$level" "$name"
  status=$?
  found=$(grep -m 1 "^FAIL $line" "$scratch/$name.log")
  if [ "$status" -ne 0 ] && [ -n "$found" ]; then
    echo "PASS $name: $found"
  else
    grep '^FAIL' "$scratch/$name.log" | head -n 5
    echo "FAIL $name: exit status $status, no line 'FAIL $line'"
    failed=$((failed + 1))
  fi
}

# Write a case DEF from a placed DEF through a filter
derive() {
  name=$1
  source=$2
  shift 2
  mkdir -p "$scratch/$name"
  if ! "$@" < "$source" > "$scratch/$name/place.def"; then
    echo "FAIL test_floorplan: could not derive case $name"
    exit 1
  fi
}

# Good inputs
mkdir -p $scratch/good-tile $scratch/good-top
ln -s "$(realpath $tile_def)" $scratch/good-tile/place.def
ln -s "$(realpath $top_def)" $scratch/good-top/place.def
expect_pass good-tile dsm_tile
expect_pass good-top dsm_top

# Move the east tile of the north row 2 um east, which widens its channel to 12 um
derive wide-channel $top_def awk '
  /^    - g_tile\\\[7\\\]\.u_tile dsm_tile \+ FIXED \(/ { $7 += 2004; $0 = "    " $0 }
  { print }'
expect_fail wide-channel dsm_top "channels between columns"

# Turn the west tile of the south row upright
derive south-tile-upright $top_def sed -E \
  's/^(    - g_tile\\\[8\\\]\.u_tile dsm_tile \+ FIXED \( [0-9]+ [0-9]+ \)) FS /\1 N /'
expect_fail south-tile-upright dsm_top "tile orientation"

# Add a VDD strap on the reserved M7 track x0 + 3126 x 64 nm
derive strap-on-track $top_def awk '
  /^    - VDD / { supply = 1 }
  { print }
  supply && /\+ ROUTED / { print "       NEW M7 32 + SHAPE STRIPE ( 200080 2000 ) ( 200080 100000 )"; supply = 0 }'
expect_fail strap-on-track dsm_top "reserved tracks free"

# Move the tile's clk pin from the south edge to mid-height
derive clk-mid-height $tile_def awk '
  /^    - clk \+ NET clk / { pin = 1 }
  pin && /\+ FIXED \(/ { sub(/\( [0-9]+ 42 \)/, "( 22284 22410 )"); pin = 0 }
  { print }'
expect_fail clk-mid-height dsm_tile "inner edge"

# Cut the tile's DEF off halfway
derive cut-def $tile_def sh -c 'lines=$(wc -l < '"$tile_def"'); head -n $((lines / 2))'
expect_fail cut-def dsm_tile "check could not run"

# Leave the case folder without a DEF
mkdir -p $scratch/missing-def
expect_fail missing-def dsm_top "check could not run: cannot read"

if [ "$failed" -ne 0 ]; then
  echo "FAIL test_floorplan: $failed of $total cases"
  exit 1
fi
echo "PASS test_floorplan: $total cases"
