#!/usr/bin/env bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

database=${1:-build/renamer/6_final.odb}
spef=${2:-${database%.odb}.spef}
[ -f "$database" ] || { echo "FAIL no database $database"; exit 1; }
[ -f "$spef" ] || { echo "FAIL no parasitics $spef"; exit 1; }
command -v openroad >/dev/null || { echo "FAIL openroad not found"; exit 1; }

# The damaged databases are full copies (about 200 MB each).
work=$(mktemp -d "${FIGURES_WORK:-${TMPDIR:-/tmp}}/figures_damaged.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

openroad_run=(timeout 1800 openroad -threads 4 -no_init -no_splash -exit)

# name, script, expected outcome (pass or fail), pattern of the expected line,
# then the environment of the check
run_check() {
  local name=$1 script=$2 expected=$3 pattern=$4
  shift 4
  local log="$work/$name.log"
  env "$@" REPORTS_DIR="$work/reports" "${openroad_run[@]}" "$script" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^(PASS|FAIL) (hold buffers|scan hops)' "$log" | tail -n 1)
  if [ "$expected" = pass ] && [ $status -eq 0 ] && [[ $last == PASS* ]]; then
    echo "PASS $name: check passed, $last"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && [[ $last == FAIL* ]] && grep -qE "$pattern" "$log"; then
    echo "PASS $name: check failed, $(grep -m 1 -E "$pattern" "$log")"
  else
    echo "FAIL $name: expected the check to $expected, exit $status, last line '${last:-none}'"
    tail -n 5 "$log"
    failed=1
  fi
}

damage() {
  local kind=$1
  if ! DAMAGE=$kind SOURCE_DB="$database" DAMAGED_DB="$work/$kind.odb" \
      "${openroad_run[@]}" tests/figures/damage.tcl >"$work/damage_$kind.log" 2>&1; then
    echo "FAIL $kind: damage not applied"
    tail -n 5 "$work/damage_$kind.log"
    failed=1
    return 1
  fi
  grep '^damage:' "$work/damage_$kind.log"
}

# HOLD BUFFERS AT AND BELOW THEIR OWN COUNT
log="$work/hold_count.log"
DESIGN_DB="$database" HOLD_LIMIT=1000000 "${openroad_run[@]}" scripts/check_hold_buffers.tcl >"$log" 2>&1
count=$(sed -n 's/^hold buffers: \([0-9]*\),.*/\1/p' "$log")
if [ -z "$count" ] || [ "$count" -lt 1 ]; then
  echo "FAIL hold count: no hold buffers counted in $database"
  tail -n 5 "$log"
  exit 1
fi
run_check hold_at_count scripts/check_hold_buffers.tcl pass "" DESIGN_DB="$database" HOLD_LIMIT="$count"
run_check hold_below_count scripts/check_hold_buffers.tcl fail "^FAIL hold buffers of .*: $count over the limit of $((count - 1))" \
  DESIGN_DB="$database" HOLD_LIMIT=$((count - 1))

# UNREADABLE AND MISSING DATABASE
head -c 2000000 "$database" >"$work/truncated.odb"
run_check hold_truncated scripts/check_hold_buffers.tcl fail "^FAIL hold buffers: cannot read" DESIGN_DB="$work/truncated.odb"
run_check hold_missing scripts/check_hold_buffers.tcl fail "^FAIL hold buffers: no readable database" DESIGN_DB="$work/none.odb"

# MISSING PARASITICS
run_check hops_missing_spef scripts/check_scan_hops.tcl fail "^FAIL scan hops: no readable file $work/none.spef" \
  DESIGN_DB="$database" DESIGN_SPEF="$work/none.spef"

# LATE CAPTURE LEAF, WITH A SPARE SCAN FLOP
# The hop into the slowed leaf must be listed as late, and the spare flop
# must be left out without a chain problem.
if hop=$(damage late); then
  echo "$hop"
  expected=$(sed -n 's/^damage: late hop \(chain [0-9]* position [0-9]*: .* to [^ ]*\) on leaf .*/\1/p' <<<"$hop" | head -n 1)
  pattern=$(printf '%s' "late hop $expected," | sed 's/[][$.\\]/\\&/g')
  run_check hops_late_leaf scripts/check_scan_hops.tcl fail "^$pattern" DESIGN_DB="$work/late.odb" DESIGN_SPEF="$spef"
  grep -qE '^scan hops: .* 1 spare scan flops left out' "$work/hops_late_leaf.log" \
    && grep -qE '^FAIL scan hops of .* 0 chain problems$' "$work/hops_late_leaf.log" \
    || { echo "FAIL hops_late_leaf: the spare scan flop was not left out cleanly"; failed=1; }
  rm -f "$work/late.odb"
else
  echo "$hop"
  failed=1
fi

# BROKEN CHAIN
if damage broken; then
  run_check hops_broken_chain scripts/check_scan_hops.tcl fail "^SCAN HOP ERROR chain 5: ends after 9 flops" \
    DESIGN_DB="$work/broken.odb" DESIGN_SPEF="$spef"
  rm -f "$work/broken.odb"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL damaged figures: a case did not behave"
  exit 1
fi
echo "PASS damaged figures: both checks fail on every damaged input and the hold count passes at its own figure"
