#!/usr/bin/env bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -e "${1:-$repo/build/renamer/3_place.odb}") || { echo "FAIL no database ${1:-build/renamer/3_place.odb}"; exit 1; }
cd "$repo"
command -v openroad >/dev/null || { echo "FAIL openroad not found"; exit 1; }
[ -f scripts/check_spares.tcl ] || { echo "FAIL missing scripts/check_spares.tcl"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/spares_damaged.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# name, then the OpenROAD edit on the block
damage() {
  local name=$1 edit=$2
  cat > "$work/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
# Spares and their tie nets are dont_touch, which blocks every edit.
proc spare {name} {
    set inst [\$::block findInst \$name]
    if {\$inst eq "NULL"} {
        error "no instance \$name"
    }
    \$inst setDoNotTouch 0
    foreach iterm [\$inst getITerms] {
        if {[\$iterm getNet] ne "NULL"} {
            [\$iterm getNet] setDoNotTouch 0
        }
    }
    return \$inst
}
$edit
write_db $work/$name.odb
EOF
  if ! openroad -threads 1 -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || [ ! -s "$work/$name.odb" ]; then
    echo "FAIL $name: damage not applied"
    tail -n 3 "$work/$name.edit.log"
    failed=1
    return 1
  fi
}

# name, expected outcome (pass or fail), pattern of the expected fault line
run_check() {
  local name=$1 expected=$2 pattern=$3
  local log="$work/$name.log"
  DESIGN_DB="$work/$name.odb" openroad -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^(PASS|FAIL) spare check' "$log" | tail -n 1)
  if [ "$expected" = pass ] && [ $status -eq 0 ] && [[ $last == PASS* ]]; then
    echo "PASS $name: check passed"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && [[ $last == FAIL* ]] && grep -qE "$pattern" "$log"; then
    echo "PASS $name: check failed, $(grep -m 1 -E "$pattern" "$log")"
  else
    echo "FAIL $name: expected the check to $expected, exit $status, last line '${last:-none}'"
    grep -E '^FAIL ' "$log" | head -n 5
    failed=1
  fi
}

# UNDAMAGED
cp "$database" "$work/clean.odb"
run_check clean pass ""

# CLUSTER REMOVED
# The south-west corner cluster, whose corner no other cluster reaches.
damage cluster 'set names {}
foreach inst [$block getInsts] {
    if {[string match spare_00_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
foreach name $names {
    odb::dbInst_destroy [spare $name]
}' && run_check cluster fail "^FAIL coverage: worst .* at [0-9.]+ um"

# FOUR CLUSTERS REMOVED
damage count 'set names {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_0[0-3]_} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
foreach name $names {
    odb::dbInst_destroy [spare $name]
}' && run_check count fail "^FAIL count: [0-9]+ spare cells"

# OUTPUT CONNECTED
damage output 'set inst [spare spare_12_nand2]
set net [odb::dbNet_create $block damaged_net]
[$inst findITerm Y] connect $net
[[spare spare_12_inv0] findITerm A] disconnect
[[spare spare_12_inv0] findITerm A] connect $net' && run_check output fail "^FAIL outputs: .*spare_12_nand2/Y"

# INPUT UNTIED
damage input '[[spare spare_20_and2] findITerm B] disconnect' && run_check input fail "^FAIL ties: .*spare_20_and2/B is open"

# SPARE RENAMED
damage renamed '[spare spare_05_xor2] rename eco_05_xor2' && run_check renamed fail "^FAIL mix: cluster 05 holds"

# SPARE MOVED OUT OF ITS CLUSTER
damage moved 'set inst [spare spare_17_ao21]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 40000}] $y' && run_check moved fail "^FAIL spread: spare_17_ao21 [0-9.]+ um"

# SPARE FLOP ON A CHAIN
# Its SI goes onto the scan_in[0] net.
damage chain 'set flop [spare spare_09_flop]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$block findBTerm {scan_in[0]}] getNet]' && run_check chain fail "^FAIL scan: spare_09_flop/SI"

# BANNED MASTER
damage banned '[spare spare_31_inv1] swapMaster [[ord::get_db] findMaster INVxp33_ASAP7_75t_L]' \
  && run_check banned fail "^FAIL banned: .*INVxp33_ASAP7_75t_L"

if [ $failed -ne 0 ]; then
  echo "FAIL spare check on damaged copies of $database"
  exit 1
fi
echo "PASS spare check on damaged copies of $database"
