#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=$(realpath -m "${1:-$root/runs/excerpts/unit_count.txt}")
work=${UNIT_COUNT_DIR:-/tmp/unit_count}

fail() {
    echo "unit_count: $*" >&2
    exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work" "$(dirname "$output")"

# RTL
mapfile -t rtl_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"
sources=()
for file in "${rtl_files[@]}"; do
    [ -f "$root/$file" ] || fail "RTL file $file not found"
    sources+=("$root/$file")
done

# The flow sets NUM_PREGS only when make is given one, so the RTL default
# applies otherwise and is read here for the table.
if [ -n "${NUM_PREGS:-}" ]; then
    num_pregs=$NUM_PREGS
    parameter_args="-G NUM_PREGS=$NUM_PREGS"
else
    num_pregs=$(sed -n 's/^ *parameter int NUM_PREGS *= *\([0-9]\+\).*/\1/p' "$root/rtl/renamer.sv")
    [ -n "$num_pregs" ] || fail "no NUM_PREGS default in rtl/renamer.sv"
    parameter_args=""
fi

# CELL LIST
python3 "$root/scripts/cell_list.py" build "$work/cell_list" > "$work/cell_list.log" 2>&1 \
    || fail "cell list build failed, see $work/cell_list.log"
dont_use_args=$(sed 's/[^ ]\+/-dont_use &/g' "$work/cell_list/dont_use.txt")
[ -n "$dont_use_args" ] || fail "empty don't-use list in $work/cell_list/dont_use.txt"

# LIBERTY
# Slow corner in the flow's order, LVT first, then the two macros.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty_files=()
for vt in LVT RVT SLVT; do
    liberty_files+=("$library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        "$library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
        "$library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
liberty_files+=("$library/fakeram7_64x28.lib" "$library/fakeregfile_64x64.lib")
liberty_args=""
for file in "${liberty_files[@]}"; do
    [ -f "$file" ] || fail "Liberty file $file not found"
    liberty_args+=" -liberty $file"
done

# SYNTHESIS
clock_period=$(sed -n 's/^export ABC_CLOCK_PERIOD_IN_PS *= *\([0-9]\+\) *$/\1/p' "$root/flow/config.mk")
[ -n "$clock_period" ] || fail "no ABC_CLOCK_PERIOD_IN_PS in flow/config.mk"

# ABC driver and load as on the platform
cat > "$work/abc.constr" <<EOF
set_driving_cell BUFx2_ASAP7_75t_L
set_load 3.898
EOF

cat > "$work/unit_count.ys" <<EOF
read_liberty -lib ${liberty_files[*]}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --threads 2 --top renamer $parameter_args --blackboxed-module fakeram7_64x28 --blackboxed-module fakeregfile_64x64 ${sources[*]}
setattr -unset init
hierarchy -check -top renamer

synth -top renamer -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt -purge

techmap -map $FLOW_HOME/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap $liberty_args $dont_use_args
opt
setundef -zero

abc -script $FLOW_HOME/scripts/abc_speed.script $liberty_args $dont_use_args -constr $work/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $work/stat.txt stat -top renamer
EOF

# Yosys runs ABC on a thread pool, so the thread count is pinned here.
echo "unit_count: synthesizing renamer by unit, log in $work/yosys.log"
rm -f "$work/stat.txt"
if ! YOSYS_MAX_THREADS=2 yosys -q -l "$work/yosys.log" "$work/unit_count.ys" > /dev/null 2>&1; then
    grep -m 5 -E "^ERROR|error:" "$work/yosys.log" >&2 || true
    fail "Yosys failed, see $work/yosys.log"
fi
[ -s "$work/stat.txt" ] || fail "Yosys wrote no statistics to $work/stat.txt"

# COUNT BY UNIT
# Slang names every instance's module after its path (ren_busy$renamer.u_busy),
# so a module is never shared between instances and each top-level child
# is one unit. The per-module figures in Yosys's own hierarchy section are
# local counts, so subtrees are summed here from the module sections.
units="u_dep u_map u_busy u_free_list u_snapshot u_retire_map u_reg_port u_core_reset u_reg_reset u_s2_gate u_s3_gate u_s4_gate"
awk -v units="$units" '
function fail(message) {
    printf "unit_count: %s line %d: %s: \"%s\"\n", FILENAME, FNR, message, $0 > "/dev/stderr"
    failed = 1
    exit 1
}

function subtree(module, depth,    total, index_) {
    if (!(module in local_cells)) {
        printf "unit_count: no statistics for module %s\n", module > "/dev/stderr"
        failed = 1
        exit 1
    }
    if (depth > 32) {
        printf "unit_count: hierarchy loop at %s\n", module > "/dev/stderr"
        failed = 1
        exit 1
    }
    total = local_cells[module]
    for (index_ = 1; index_ <= child_count[module]; index_++)
        total += child_instances[module, index_] * subtree(child_name[module, index_], depth + 1)
    return total
}

function grouped(number,    text) {
    text = sprintf("%d", number)
    while (text ~ /[0-9][0-9][0-9][0-9]/)
        sub(/[0-9][0-9][0-9]($|,)/, ",&", text)
    return text
}

/^$/ || /^ +\| *$/ { next }

/^[0-9]+\. Printing statistics\.$/ && section == "" { next }

/^=== .+ ===$/ {
    name = substr($0, 5, length($0) - 8)
    list = ""
    if (name == "design hierarchy") {
        section = "hierarchy"
        parts = 0
    } else {
        if (name in local_cells)
            fail("module listed twice")
        section = name
        local_cells[name] = 0
        child_count[name] = 0
    }
    next
}

section == "" { fail("text before the first module") }

/^ +\+-+Local Count, excluding submodules\.$/ && section != "hierarchy" { next }

/^ +\+-+Count including submodules\.$/ && section == "hierarchy" {
    parts++
    list = ""
    next
}

/^ +([0-9]+|-) (wires|wire bits|public wires|public wire bits|ports|port bits|memories|memory bits|processes)$/ {
    list = ""
    next
}

/^ +[0-9]+ cells$/ {
    list = "cells"
    if (section == "hierarchy")
        design_total = $1
    else
        declared_cells[section] = $1
    next
}

/^ +[0-9]+ submodules$/ {
    list = "submodules"
    if (section != "hierarchy")
        declared_children[section] = $1
    next
}

section == "hierarchy" && parts == 1 && /^ +[0-9]+ +[^ ]+$/ { next }

/^ +[0-9]+   [^ ]+$/ && list == "cells" {
    if (section == "hierarchy")
        design_leaves += $1
    else
        local_cells[section] += $1
    next
}

/^ +[0-9]+   [^ ]+$/ && list == "submodules" {
    if (section != "hierarchy") {
        child_count[section]++
        child_name[section, child_count[section]] = $2
        child_instances[section, child_count[section]] = $1
        listed_children[section] += $1
    }
    next
}

{ fail("cannot parse") }

END {
    if (failed)
        exit 1
    if (!("renamer" in local_cells) || design_total == "") {
        print "unit_count: statistics of renamer or of the design hierarchy missing" > "/dev/stderr"
        exit 1
    }
    for (module in local_cells) {
        if (local_cells[module] != declared_cells[module] + 0 || listed_children[module] + 0 != declared_children[module] + 0) {
            printf "unit_count: cell lines of %s do not add up to its totals\n", module > "/dev/stderr"
            exit 1
        }
    }

    total = subtree("renamer", 0)
    if (total == 0 || total != design_total || total != design_leaves) {
        printf "unit_count: total %d disagrees with the design total %d or its cell lines %d\n", total, design_total, design_leaves > "/dev/stderr"
        exit 1
    }

    rows = 0
    for (index_ = 1; index_ <= child_count["renamer"]; index_++) {
        child = child_name["renamer", index_]
        if (child !~ /^[A-Za-z_][A-Za-z0-9_]*\$renamer\.[^.]+$/ || child_instances["renamer", index_] != 1) {
            printf "unit_count: top-level instance %s is not of the form module$renamer.instance\n", child > "/dev/stderr"
            exit 1
        }
        rows++
        unit[rows] = substr(child, index(child, "$renamer.") + 9)
        module_of[rows] = substr(child, 1, index(child, "$") - 1)
        cells[rows] = subtree(child, 1)
        found[unit[rows]] = 1
    }
    expected = split(units, wanted, " ")
    for (index_ = 1; index_ <= expected; index_++) {
        if (!(wanted[index_] in found)) {
            printf "unit_count: unit %s not found below renamer\n", wanted[index_] > "/dev/stderr"
            exit 1
        }
    }

    # largest first
    for (first = 1; first < rows; first++) {
        for (second = first + 1; second <= rows; second++) {
            if (cells[second] > cells[first] || (cells[second] == cells[first] && unit[second] < unit[first])) {
                swap = cells[first]; cells[first] = cells[second]; cells[second] = swap
                swap = unit[first]; unit[first] = unit[second]; unit[second] = swap
                swap = module_of[first]; module_of[first] = module_of[second]; module_of[second] = swap
            }
        }
    }

    format = "%-14s %-16s %8s %7s\n"
    printf format, "Unit", "Module", "Cells", "Share"
    for (row = 1; row <= rows; row++)
        printf format, unit[row], module_of[row], grouped(cells[row]), sprintf("%.1f%%", 100 * cells[row] / total)
    printf format, "top level", "renamer", grouped(local_cells["renamer"]), sprintf("%.1f%%", 100 * local_cells["renamer"] / total)
    printf format, "Total", "", grouped(total), "100.0%"
}
' "$work/stat.txt" > "$work/table.txt" || fail "statistics in $work/stat.txt not counted"

# TABLE
{
    echo "Generated by scripts/unit_count.sh"
    echo "Hierarchical Yosys synthesis of renamer with NUM_PREGS $num_pregs, mapped on the ASAP7 SS Liberty"
    echo "(LVT, RVT, SLVT) and the yield-approved cell list. A unit counts every cell below its instance,"
    echo "and each hard macro counts as one cell."
    echo
    cat "$work/table.txt"
} > "$work/unit_count.txt"
cp "$work/unit_count.txt" "$output"
cat "$output"
