#!/usr/bin/env bash
# scripts/compare_views.py on damaged copies of a view folder: an unchanged
# copy must compare equal, and each damage must fail with its own fault line.
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$(realpath -e "${1:-$repo/build/handoff}") || { echo "FAIL no view folder ${1:-$repo/build/handoff}"; exit 1; }
cd "$repo"

views=(renamer.lef renamer_ss.lib renamer_ff.lib renamer.pins renamer_func.sdc renamer_shift.sdc
  renamer_func_ss.sdc renamer_func_ff.sdc renamer_shift_ss.sdc renamer_shift_ff.sdc)
for view in "${views[@]}"; do
  [ -f "$source_dir/$view" ] || { echo "FAIL missing $source_dir/$view"; exit 1; }
done
work=$(mktemp -d "${TMPDIR:-/tmp}/compare_damaged.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

copy() {
  mkdir -p "$work/$1"
  for view in "${views[@]}"; do
    cp "$source_dir/$view" "$work/$1/" || { echo "FAIL cannot copy $view"; exit 1; }
  done
}

# name, expected outcome (pass or fail), pattern of the expected fault line
run_compare() {
  local name=$1 expected=$2 pattern=$3
  python3 scripts/compare_views.py "$source_dir" "$work/$name" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q '^VIEWS COMPARED' "$work/$name.log"; then
    echo "ok   $name: compared equal"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "ok   $name: $(grep -E "$pattern" "$work/$name.log" | head -n 1)"
  else
    echo "FAIL $name: expected $expected, exit $status"; tail -n 5 "$work/$name.log"; failed=1
  fi
}

copy unchanged
run_compare unchanged pass ''

# A pin moved by 1 um in the LEF.
copy moved_pin
python3 - "$work/moved_pin/renamer.lef" <<'PY' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r'RECT\s+([0-9.]+) ', text)
text = text[:match.start(1)] + f"{float(match.group(1)) + 1:.3f}" + text[match.end(1):]
open(path, "w").write(text)
PY
run_compare moved_pin fail '^fault: LEF: outline or pins differ'

# One timing arc left out of the FF view.
copy lost_arc
python3 - "$work/lost_arc/renamer_ff.lib" <<'PY' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
pin = text.index('direction : input;')
first = text.index('timing()', pin)
second = text.index('timing()', first + 1)
open(path, "w").write(text[:first] + text[second:])
PY
run_compare lost_arc fail '^fault: ff Liberty: arcs differ'

# A pin file whose first pin is on another layer.
copy pin_file
sed -i '0,/ M[0-9] /s// M9 /' "$work/pin_file/renamer.pins"
run_compare pin_file fail '^fault: pin file differs'

# A view left out.
copy missing
rm "$work/missing/renamer_shift.sdc"
run_compare missing fail '^fault: .*renamer_shift.sdc is missing'

# Liberty values that can't be read.
copy bad_values
sed -i '0,/values("\([0-9-]\)/s//values("x\1/' "$work/bad_values/renamer_ss.lib"
run_compare bad_values fail '^fault: new ss Liberty line [0-9]+: values not parsed'

if [ $failed -ne 0 ]; then
  echo "FAIL view comparison on damaged copies"
  exit 1
fi
echo "PASS view comparison on damaged copies: 1 equal, 5 faults found"
