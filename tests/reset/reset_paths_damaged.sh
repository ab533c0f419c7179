#!/usr/bin/env bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
source=rtl/ren_reg_port.sv
[ -f "$source" ] || { echo "FAIL no $source"; exit 1; }
work=$(mktemp -d "${TMPDIR:-/tmp}/reset_paths.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# WORKING RTL
for mode in "" --keep-muxes; do
    name="working${mode:+ $mode}"
    if python3 scripts/check_reset_paths.py $mode > "$work/working$mode.log"; then
        echo "PASS $name: $(tail -n 1 "$work/working$mode.log")"
    else
        echo "FAIL $name: check failed on the working RTL"
        tail -n 5 "$work/working$mode.log"
        failed=1
    fi
done

# DAMAGED COPIES
damage() {
    local name=$1 marker=$2
    shift 2
    "$@" "$source" > "$work/$name.sv"
    if cmp -s "$source" "$work/$name.sv" || ! grep -qF -- "$marker" "$work/$name.sv"; then
        echo "FAIL $name: could not damage $source"
        failed=1
        return 1
    fi
}

expect() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/check_reset_paths.py "$@" --replace "$source=$work/$name.sv" > "$work/$name.log"; then
        echo "FAIL $name: check passed on a damaged copy"
        failed=1
    elif grep -qE -- "$pattern" "$work/$name.log" && grep -q '^FAIL reset paths: [0-9]* finding' "$work/$name.log"; then
        echo "PASS $name: $(grep -m1 -E -- "$pattern" "$work/$name.log")"
    else
        echo "FAIL $name: check failed without the expected line"
        tail -n 3 "$work/$name.log"
        failed=1
    fi
}

damage load_enable '!rst && core_request' \
    sed 's/^\(  assign hold_load = \)core_request && !core_ack;/\1!rst \&\& core_request \&\& !core_ack;/' \
    && expect load_enable '^u_reg_port\.hold_word, 32 bits, enable from the core reset'
cp "$work/load_enable.sv" "$work/load_enable_muxes.sv" 2>/dev/null \
    && expect load_enable_muxes '^u_reg_port\.hold_word, 32 bits, enable from the core reset: .*\$mux' --keep-muxes

damage hold_data '{32{!rst}}' \
    sed 's/^\(      hold_word <= \)word | flush_word;/\1(word | flush_word) \& {32{!rst}};/' \
    && expect hold_data '^u_reg_port\.hold_word, 32 bits, data from the core reset'

damage address_enable 'IDLE && !rst' \
    sed 's/^\(    if (reg_state == IDLE\)) begin/\1 \&\& !rst) begin/' \
    && expect address_enable '^u_reg_port\.cross_address, 8 bits, enable from the core reset'

damage address_reset "cross_address <= '0" \
    sed "s/^    if (reg_state == IDLE) begin/    if (rst) begin\n      cross_address <= '0;\n    end else if (reg_state == IDLE) begin/" \
    && expect address_reset '^u_reg_port\.cross_address, 8 bits, reset pin from the core reset'

# The holding register moves to a clock gate that opens during reset.
damage hold_clock 'posedge hold_clk' \
    perl -0pe 's/(  assign hold_load = [^\n]*\n)/$1\n  logic hold_clk;\n\n  ren_clock_gate u_hold_gate (\n    .clk        (clk),\n    .enable     (hold_load | rst),\n    .test_enable(scan_en),\n    .gated_clk  (hold_clk)\n  );\n/; s/always_ff \@\(posedge clk\) begin(\n\s*if \(hold_load\))/always_ff \@(posedge hold_clk) begin$1/' \
    && expect hold_clock '^u_reg_port\.hold_word, 32 bits, clock from the core reset'

[ "$failed" -eq 0 ] && echo "PASS reset path check on the working RTL and on damaged copies of $source"
exit "$failed"
