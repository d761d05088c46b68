#!/bin/bash
# Proofs of the weight multiply and the pair registers against the RTL before each change
# With --bad, each changed module is broken on purpose first, and every proof must then fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-}
bad=0
if [ "$out" = "--bad" ]; then
  bad=1
  out=${2:-}
fi
out=${out:-$root/build/formal}
mkdir -p "$out"
passed=0
failed=0

# The RTL just before each change
weight_before=0fe9a81
hb2_before=c5e3f4c
hb3_before=1ea274d

for tool in git yosys sby timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Write the module of a commit, renamed
module_at() {
  git -C "$root" show "$1:rtl/$2.sv" > "$3" || return 1
}

# Break a copy on purpose, and stop if the change does not apply
break_copy() {
  local file=$1 from=$2 to=$3
  if ! grep -qF "$from" "$file"; then
    echo "FAIL: the broken form of $(basename "$file") does not apply"
    return 1
  fi
  python3 -c 'import sys; path, a, b = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(a, b, 1))' \
    "$file" "$from" "$to"
}

# Judge one proof by its status: 0 proved, 1 failed as a proof, anything else could not run
judge() {
  local name=$1 status=$2
  if [ "$status" -gt 1 ]; then
    echo "FAIL: $name could not run (status $status)"
    failed=$((failed + 1))
  elif [ "$bad" -eq 0 ] && [ "$status" -eq 0 ]; then
    echo "PASS: $name"
    passed=$((passed + 1))
  elif [ "$bad" -eq 1 ] && [ "$status" -eq 1 ]; then
    echo "PASS: $name fails on the broken form"
    passed=$((passed + 1))
  elif [ "$bad" -eq 1 ]; then
    echo "FAIL: $name proves the broken form"
    failed=$((failed + 1))
  else
    echo "FAIL: $name"
    failed=$((failed + 1))
  fi
}

# Weight multiply: registers paired by name, logic between them compared
echo "== weight multiply against $weight_before"
dir=$out/weight
rm -rf "$dir" && mkdir -p "$dir"
status=0
module_at "$weight_before" dsm_weight "$dir/before.sv" || status=2
sed -i 's/^module dsm_weight\b/module weight_before/' "$dir/before.sv"
sed 's/^module dsm_weight\b/module weight_after/' "$root/rtl/dsm_weight.sv" > "$dir/after.sv"
cp "$root/rtl/dsm_tile_round.sv" "$dir/"
if [ "$bad" -eq 1 ]; then
  break_copy "$dir/after.sv" "{31'd0, ~phase, 1'b0}" "{32'd0, ~phase}" || status=2
fi
if [ "$status" -eq 0 ]; then
  (cd "$dir" && timeout 600 yosys -q -l yosys.log -p "read_slang before.sv after.sv dsm_tile_round.sv \
    --top weight_before --top weight_after; proc; opt_clean; async2sync; \
    equiv_make weight_before weight_after equiv; hierarchy -top equiv; equiv_simple -undef; \
    equiv_induct -undef; equiv_status -assert" > /dev/null 2>&1) || status=$?
  if [ "$status" -ne 0 ]; then
    if grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$dir/yosys.log"; then
      status=1
    else
      status=2
    fi
  fi
  grep -E "Of those cells" "$dir/yosys.log" | sed 's/^ */== /'
fi
judge "weight multiply" "$status"

# Filters: k-induction on a miter of the two forms
for filter in hb2 hb3; do
  eval "before=\$${filter}_before"
  echo "== $filter against $before"
  dir=$out/$filter
  rm -rf "$dir" && mkdir -p "$dir"
  status=0
  module_at "$before" "dsm_$filter" "$dir/source_before.sv" || status=2
  cp "$root/rtl/dsm_$filter.sv" "$dir/source_after.sv"
  if [ "$bad" -eq 1 ] && [ "$filter" = hb2 ]; then
    break_copy "$dir/source_after.sv" "COEFF0 * (sample + delay[7])" "COEFF0 * (sample + delay[6])" || status=2
  elif [ "$bad" -eq 1 ]; then
    break_copy "$dir/source_after.sv" "COEFF1 * pair1 + COEFF2 * pair2" "COEFF1 * pair2 + COEFF2 * pair1" || status=2
  fi
  if [ "$status" -eq 0 ]; then
    python3 "$root/tb/formal/proof_copy.py" --module "dsm_$filter" --name "${filter}_before" \
      "$dir/source_before.sv" "$dir/before.sv" | sed 's/^/== /' || status=2
    python3 "$root/tb/formal/proof_copy.py" --module "dsm_$filter" --name "${filter}_after" \
      "$dir/source_after.sv" "$dir/after.sv" | sed 's/^/== /' || status=2
    cp "$root/rtl/dsm_tile_round.sv" "$root/tb/formal/${filter}_miter.sv" "$dir/"
  fi
  if [ "$status" -eq 0 ]; then
    cat > "$dir/proof.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang before.sv after.sv dsm_tile_round.sv ${filter}_miter.sv --top ${filter}_miter
prep -top ${filter}_miter

[files]
before.sv
after.sv
dsm_tile_round.sv
${filter}_miter.sv
SBY
    (cd "$dir" && timeout 1800 sby -f -d run proof.sby > sby.log 2>&1) || status=$?
    # sby ends with 2 when a property fails
    case $status in
      0) ;;
      2) status=1 ;;
      *) status=2 ;;
    esac
    grep -E "summary: (successful|engine_0 .*returned|  failed assertion)|DONE" "$dir/sby.log" | sed 's/^.*\] /== /'
  fi
  judge "$filter" "$status"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
