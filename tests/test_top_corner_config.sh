#!/bin/sh
# Top corner configuration on good and bad tile reports

cases=tests/cases/corner
out=build/test-corner-config
mkdir -p "$out"
failed=0

# Run one case and compare its outcome
expect() {
  name=$1 outcome=$2 report=$3
  if python3 scripts/top_corner_config.py --corner SS --tile-report "$report" --output "$out/$name.toml" \
    > "$out/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ]; then
    echo "PASS: $name ($result as expected)"
  else
    echo "FAIL: $name gave $result, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

expect good pass "$cases/tile_ss.report.json"
expect other-corner fail "$cases/tile_tt.report.json"
expect no-power fail "$cases/tile_no_power.report.json"
expect missing-report fail "$cases/missing.report.json"

# Check that the good case names the tile's power
grep -qx 'macro_mw.dsm_tile = 0.9' "$out/good.toml" || { echo "FAIL: good.toml does not hold the tile's power"; failed=$((failed + 1)); }
signoff validate "$out/good.toml" > "$out/validate.log" 2>&1 || { echo "FAIL: good.toml is not a valid configuration"; failed=$((failed + 1)); }

if [ $failed -ne 0 ]; then echo "FAIL: $failed corner configuration cases"; exit 1; fi
echo "PASS: the top's corner configuration follows the tile's report"
