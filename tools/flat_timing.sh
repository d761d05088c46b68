#!/bin/bash
# Flat timing run of one corner and mode

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: tools/flat_timing.sh SOURCE CORNER MODE OUTPUT" >&2
  echo "FAIL: flat timing: wrong arguments"
  exit 2
fi
source_dir=$1
corner=$2
mode=$3
output=$4

# Pick the netlists and parasitics
# A sign-off folder holds each level's layout/final.v and parasitics/CORNER.spef. The flow's own
# build folder holds final.v and one final.spef a level, which serve while a sign-off run is missing.
# FLAT_TILE_FOLDER and FLAT_TOP_FOLDER name the levels' folders under SOURCE when they differ from
# the level names, as the ECO's sign-off folders do.
tile_dir=$source_dir/${FLAT_TILE_FOLDER:-dsm_tile}
top_dir=$source_dir/${FLAT_TOP_FOLDER:-dsm_top}
if [ -d "$top_dir/layout" ]; then
  tile_netlist=$tile_dir/layout/final.v
  top_netlist=$top_dir/layout/final.v
  tile_spef=$tile_dir/parasitics/$corner.spef
  top_spef=$top_dir/parasitics/$corner.spef
else
  tile_netlist=$tile_dir/final.v
  top_netlist=$top_dir/final.v
  tile_spef=$tile_dir/final.spef
  top_spef=$top_dir/final.spef
fi
sdc=constraints/dsm_top.$mode.sdc

# Start a fresh report folder, so that no report of an earlier run is left to be judged
rm -rf "$output"
mkdir -p "$output"

# Take the Liberty files of the corner from the make include
libs_variable=FLAT_LIB_FILES_$corner
libs=${!libs_variable:-}
missing=0
if [ -z "$libs" ]; then
  echo "FAIL: flat timing: $libs_variable is not set"
  missing=1
fi
for file in $tile_netlist $top_netlist $tile_spef $top_spef $sdc $libs; do
  if [ ! -s "$file" ]; then
    echo "FAIL: flat timing: missing or empty input $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo 2 > "$output/exit_status"
  exit 2
fi

# Run the router
echo "== flat timing $corner $mode from $source_dir into $output"
FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$output FLAT_LIB_FILES=$libs \
  FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
  FLAT_TILE_SPEF=$tile_spef FLAT_TOP_SPEF=$top_spef FLAT_SDC=$sdc \
  timeout "${FLAT_TIMEOUT:-1800}" laypnr -threads "${THREADS:-2}" -no_splash -exit flow/lib/flat_timing.tcl \
  > "$output/run.log" 2>&1
status=$?
grep -E '^(==|ERROR|Error|\[ERROR)' "$output/run.log"
echo "$status" > "$output/exit_status"
if [ $status -ne 0 ]; then
  echo "FAIL: flat timing $corner $mode: the router ended with $status (see $output/run.log)"
  exit 1
fi
echo "== flat timing $corner $mode finished"
