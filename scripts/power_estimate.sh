#!/usr/bin/env bash
# Usage: scripts/power_estimate.sh DATABASE OUTPUT_DIR [TITLE] [SPEF]
set -euo pipefail
cd "$(dirname "$0")/.."

database=$(realpath "$1")
out=$(realpath -m "$2")
title=${3:-}
spef=${4:+$(realpath "$4")}
mkdir -p "$out"

command -v signoff >/dev/null
command -v openroad >/dev/null

# WORKLOAD ACTIVITY
# The sign-off's power check simulates the workload on the database's own
# netlist first. It then stops at extraction on a database that is not
# routed, so only its activity is taken, and only from a passing bench.
config=$out/power.toml
sed -e "s#^odb = .*#odb = \"$database\"#" signoff/renamer.toml > "$config"
signoff run "$config" --only power -j 4 --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
activity=$out/signoff/activity/activity.tcl
if [ ! -s "$activity" ] || ! grep -q "^BENCH PASS" "$out/signoff/activity/run.log"; then
    echo "power_estimate: no workload activity for $database (see $out/signoff.log)"
    exit 1
fi

# MACRO VIEWS
# The read-data arcs become combinational, as in the sign-off's power check.
# With a clocked arc the simulated activity of the read data is not kept.
macro_libs=""
for name in fakeram7_64x28 fakeregfile_64x64; do
    sed 's/timing_type : rising_edge;/timing_type : combinational;/' \
        "$FLOW_HOME/platforms/asap7/lib/NLDM/$name.lib" > "$out/$name.lib"
    grep -q "timing_type : combinational;" "$out/$name.lib"
    macro_libs="$macro_libs $out/$name.lib"
done

# POWER
POWER_SPEF=$spef POWER_MACRO_LIBS=$macro_libs POWER_DB=$database POWER_ACTIVITY=$activity POWER_TABLE=$out/instances.tsv \
    openroad -threads 4 -no_init -no_splash -exit scripts/power_estimate.tcl > "$out/power.log" 2>&1 || {
    tail -n 5 "$out/power.log"
    echo "power_estimate: the power run failed"
    exit 1
}
openroad -threads 1 -no_init -no_splash -exit <(echo "read_db $database; write_verilog $out/netlist.v") > "$out/netlist.log" 2>&1
python3 scripts/power_table.py "$out/instances.tsv" "$out/netlist.v" --title "$title" > "$out/table.txt"
cat "$out/table.txt"
