#!/usr/bin/env bash
# Placement report and comparison picture on bad inputs

set -u
if [ $# -lt 2 ] || [ ! -f "$1" ]; then
  echo "placement_report_tests: error: usage: $0 PLACED_DEF LEF..., and the placed DEF must exist"
  exit 1
fi
good=$1
shift
flow=$(cd "$(dirname "$0")/../../flow" && pwd)
python=${PYTHON:-python3}
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
passed=0
failed=0

# Make the bad inputs
echo "placement_report_tests: cutting bad inputs from $good"
head -c $(( $(stat -c %s "$good") * 3 / 4 )) "$good" > "$folder/cut_in_nets.def"
sed -e '/^PINS /,$d' "$good" > "$folder/cut_after_components.def"
macros=$(grep -c ' fakeram_[0-9x]* ' "$good")
awk -v macros="$macros" '
  /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $2 - macros, ";"; next }
  / fakeram_[0-9x]+ / { next }
  { print }' "$good" > "$folder/no_macros.def"
sed -e '/^NETS /,/^END NETS/{/^NETS \|^END NETS/!d}' -e 's/^NETS [0-9]* ;/NETS 0 ;/' "$good" > "$folder/no_nets.def"
awk '
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets && /^ *- / { dropping = (++count % 10 == 0) }
  dropping { if (/; *$/) dropping = 0; next }
  { print }' "$good" > "$folder/nets_dropped.def"

# Run one script on one input and judge its exit and error line
judge() {
  local name=$1 expect=$2 prefix=$3
  shift 3
  echo "placement_report_tests: $name"
  "$@" > "$folder/output.txt" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && ! grep -q "^$prefix: error" "$folder/output.txt"; then
      echo "  passed as it must"
      passed=$((passed + 1))
    else
      echo "  failed on a good input, exit $status:"
      tail -5 "$folder/output.txt"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "^$prefix: error: .*$expect" "$folder/output.txt"; then
    echo "  caught: $(grep -m 1 "^$prefix: error" "$folder/output.txt")"
    passed=$((passed + 1))
  else
    echo "  missed: expected '$expect', exit $status:"
    tail -5 "$folder/output.txt"
    failed=$((failed + 1))
  fi
}

report() {
  local name=$1 expect=$2 def=$3
  shift 3
  judge "report, $name" "$expect" placement_report "$python" "$flow/placement_report.py" "$def" --lef "$@" \
    --picture "$folder/report.png"
}

compare() {
  local name=$1 expect=$2 def=$3
  shift 3
  judge "comparison picture, $name" "$expect" floorplan_compare "$python" "$flow/floorplan_compare_picture.py" \
    "$good" "$def" "$folder/compare.png" --lef "$@"
}

# Judge every case
# The undamaged DEF must pass as well, so that a script that fails on every input does not pass here.
report "missing DEF" "cannot read" "$folder/missing.def" "$@"
report "DEF cut in its nets" "cut short" "$folder/cut_in_nets.def" "$@"
report "DEF cut after its components" "cut short" "$folder/cut_after_components.def" "$@"
report "DEF without macros" "no macros" "$folder/no_macros.def" "$@"
report "DEF without nets" "no nets" "$folder/no_nets.def" "$@"
report "DEF with every tenth net dropped" "but holds" "$folder/nets_dropped.def" "$@"
report "placed DEF" pass "$good" "$@"
compare "missing DEF" "cannot read" "$folder/missing.def" "$@"
compare "DEF cut in its nets" "cut short" "$folder/cut_in_nets.def" "$@"
compare "DEF without macros" "no macros" "$folder/no_macros.def" "$@"
compare "placed DEF" pass "$good" "$@"

echo "placement_report_tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
