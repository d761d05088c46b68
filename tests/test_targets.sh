#!/bin/sh
# Target checks on bad inputs

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/targets
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
good="--place-def $cases/place.def --final-def $cases/place.def --tile-def $cases/tile.def --top-def $cases/top.def
      --abstract $cases/abstract.lef --tile-report $cases/tile.report.json --top-report $cases/top.report.json"
total=0
failed=0

# Run a check that must pass
expect_pass() {
  name=$1
  shift
  total=$((total + 1))
  echo "== $name"
  if python3 scripts/check_targets.py "$@" > "$scratch/$name.log" 2>&1; then
    echo "PASS $name: $(tail -n 1 "$scratch/$name.log")"
  else
    cat "$scratch/$name.log"
    echo "FAIL $name: the check fails on good inputs"
    failed=$((failed + 1))
  fi
}

# Run a check that must fail, with the given FAIL line
expect_fail() {
  name=$1
  line=$2
  shift 2
  total=$((total + 1))
  echo "== $name"
  python3 scripts/check_targets.py "$@" > "$scratch/$name.log" 2>&1
  status=$?
  found=$(grep -m 1 "^FAIL $line" "$scratch/$name.log")
  if [ "$status" -eq 1 ] && [ -n "$found" ]; then
    echo "PASS $name: $found"
  else
    cat "$scratch/$name.log"
    echo "FAIL $name: exit status $status, no line 'FAIL $line'"
    failed=$((failed + 1))
  fi
}

# Good inputs
# shellcheck disable=SC2086
expect_pass good all $good

# Bad figures
# shellcheck disable=SC2086
{
  expect_fail dense-tile "tile utilization" utilization $good --place-def $cases/place_dense.def
  expect_fail loose-tile "tile utilization" utilization $good --place-def $cases/place_loose.def
  expect_fail wide-channel "channels between columns" channels $good --top-def $cases/top_wide_channel.def
  expect_fail wide-middle "middle channel" channels $good --top-def $cases/top_wide_middle.def
  expect_fail slvt-tile "SLVT share of the macro" vt $good --tile-def $cases/tile_slvt.def
  expect_fail wire-on-track "reserved tracks free" tracks $good --top-def $cases/top_on_track.def
  expect_fail stripe-beside-track "reserved tracks free" tracks $good --top-def $cases/top_beside_track.def
  expect_fail late-tracks "tracks cover the outline" tracks $good --top-def $cases/top_late_tracks.def
  expect_fail unblocked-track "layout blocks the same tracks" tracks $good --top-def $cases/top_unblocked.def
  expect_fail closed-abstract "reserved tracks open in the abstract" tracks $good --abstract $cases/abstract_closed.lef
  expect_fail wide-abstract "abstract outline" tracks $good --abstract $cases/abstract_wide.lef
  expect_fail high-ir "IR drop of both levels" ir $good --top-report $cases/top_high.report.json
  expect_fail stale-report "dsm_top report of the current layout" ir $good --top-report $cases/top_stale.report.json
}

# Bad or missing inputs
# shellcheck disable=SC2086
{
  expect_fail no-ir-section "ir inputs" ir $good --top-report $cases/top_no_ir.report.json
  expect_fail broken-route "tracks inputs" tracks $good --top-def $cases/top_broken.def
  expect_fail missing-def "channels inputs" channels $good --top-def "$scratch/missing.def"
  printf 'VERSION 5.8 ;\nDESIGN dsm_tile ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1620 1080 ) ;\n' \
    > "$scratch/cut.def"
  expect_fail cut-def "utilization inputs" utilization $good --place-def "$scratch/cut.def"
  FLOW_HOME= expect_fail no-kit "vt inputs" vt $good
}

if [ "$failed" -ne 0 ]; then
  echo "FAIL test_targets: $failed of $total cases"
  exit 1
fi
echo "PASS test_targets: $total cases"
