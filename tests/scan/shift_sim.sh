#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
export LC_ALL=C

database=${1:-build/renamer/6_final.odb}
out=build/scan
mkdir -p "$out"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad yosys verilator timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=(tb/models/ICGx1_ASAP7_75t_L.sv tests/scan/models/ICGx8DC_ASAP7_75t_L.sv tb/models/fakeram7_64x28.sv tb/models/fakeregfile_64x64.sv)
for file in "${models[@]}" tests/scan/chains.tcl tests/scan/shift_tb.sv flow/config.mk; do
  [ -f "$file" ] || fail "missing $file"
done

# NETLIST AND CHAINS
rm -f "$out/renamer.v" "$out/masters.txt" "$out/chains.txt" "$out/chain_flops.txt"
if ! SCAN_DATABASE=$database SCAN_DIR=$out timeout 900 \
    openroad -threads 4 -no_init -no_splash -exit tests/scan/chains.tcl > "$out/openroad.log" 2>&1; then
  if grep -q "^scan chains:" "$out/openroad.log"; then
    grep "SCAN CHAIN ERROR" "$out/openroad.log" | head -n 12
    grep "^scan chains:" "$out/openroad.log"
  else
    tail -n 20 "$out/openroad.log"
  fi
  fail "netlist or chain traversal of $database"
fi
for file in renamer.v masters.txt chains.txt chain_flops.txt; do
  [ -s "$out/$file" ] || fail "OpenROAD wrote no $out/$file"
done

# A copy of the netlist with a fault can be simulated in place of the one
# written, to show that the bench catches it.
netlist=${SCAN_NETLIST:-$out/renamer.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# CHAIN TABLE
awk -v chains=24 -v limit=400 '
  NF != 4 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ { print "unparsed line: " $0; bad = 1; next }
  $1 != NR - 1 { print "chain " $1 " out of order"; bad = 1 }
  $2 != ($1 == chains - 1 ? "reg_clk" : "clk") { print "chain " $1 " on " $2; bad = 1 }
  $3 < 1 || $3 > limit { print "chain " $1 " holds " $3 " flops, limit " limit; bad = 1 }
  END { if (NR != chains) { print NR " chains, " chains " expected"; bad = 1 } exit bad }
' "$out/chains.txt" || fail "chain table $out/chains.txt"
awk 'NR == FNR { length_of[$1] = $3; next }
  { members[$1]++ }
  END { for (chain in length_of) if (members[chain] != length_of[chain]) { print "chain " chain " lists " members[chain] + 0 " flops for length " length_of[chain]; bad = 1 } exit bad }
' "$out/chains.txt" "$out/chain_flops.txt" || fail "flop lists disagree with chain lengths"

# CELL MODELS
# Functional models come from the slow-corner Liberty that the flow reads,
# one set per threshold voltage in use. The clock gate has no function in
# Liberty, so read_liberty skips it and the model in tb/models is used.
vts=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
[ -n "$vts" ] || fail "no ASAP7_USE_VT in flow/config.mk"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
script=$out/cells.ys
: > "$script"
for vt in $vts; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    matches=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    [ "${#matches[@]}" -eq 1 ] && [ -f "${matches[0]}" ] || fail "no single $group $vt slow-corner Liberty in $lib_dir"
    echo "read_liberty -ignore_miss_func ${matches[0]}" >> "$script"
  done
done
modelled=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${models[@]}" | sort)
needed=$(comm -23 <(sort "$out/masters.txt") <(echo "$modelled"))
echo "select $(echo $needed)" >> "$script"
echo "write_verilog -selected -noattr $out/cells.v" >> "$script"
timeout 300 yosys -q -l "$out/yosys.log" -s "$script" > /dev/null 2>&1 || fail "yosys, see $out/yosys.log"
missing=$(comm -23 <(echo "$needed") <(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$out/cells.v" | sort))
[ -z "$missing" ] || fail "no functional model for $(echo $missing)"

# BUILD
# -O1 keeps the C++ compile of the flat netlist short. The run is too short
# for optimization to matter.
if ! timeout 1800 verilator --binary --timing -j 4 --x-initial unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module shift_tb \
    --Mdir "$out/obj" -o shift_tb -CFLAGS -O1 \
    tests/scan/shift_tb.sv "$netlist" "$out/cells.v" "${models[@]}" > "$out/build.log" 2>&1; then
  grep %Error "$out/build.log" | head -n 20 || tail -n 20 "$out/build.log"
  fail "verilator build, see $out/build.log"
fi

# SHIFT
status=0
timeout 600 "$out/obj/shift_tb" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/run.log" 2>&1 || status=$?
grep -E "^chain " "$out/run.log" || true
grep -E "^SHIFT ERROR" "$out/run.log" || true
if [ "$status" -eq 124 ]; then
  fail "simulation timed out, see $out/run.log"
elif [ "$status" -ne 0 ] && grep -q "^SHIFT FAIL" "$out/run.log"; then
  fail "$(grep -c '^SHIFT ERROR' "$out/run.log") chains shift wrongly through $netlist"
elif [ "$status" -ne 0 ]; then
  tail -n 5 "$out/run.log"
  fail "simulation stopped with exit $status, see $out/run.log"
fi

# VERDICT
# Every chain must report once, with the traversal length and no mismatch.
awk 'NR == FNR { length_of[$1] = $3; next }
  /^chain / { seen[$2]++
    if ($5 != length_of[$2] || $9 < 64 || $11 != 0) bad = 1 }
  END { for (chain in length_of) if (seen[chain] != 1) bad = 1
    exit bad }
' "$out/chains.txt" "$out/run.log" || fail "$(grep -c '^SHIFT ERROR' "$out/run.log") chain errors, see $out/run.log"
[ "$(grep '^SHIFT ' "$out/run.log" | tail -n 1)" = "SHIFT PASS" ] || fail "no SHIFT PASS in $out/run.log"
flops=$(awk '{ total += $3 } END { print total }' "$out/chains.txt")
echo "SCAN SHIFT PASS: 24 chains, $flops flops shifted through $netlist from $database"
