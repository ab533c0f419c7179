#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/tb/reset_x
mkdir -p "$out"
command -v iverilog >/dev/null
command -v vvp >/dev/null

# Icarus notes on constant selects in always_comb are expected and harmless.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/sim/reset_x_tb.sv tb/models/*.sv rtl/*.sv > "$out/compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$out/compile.log"
  exit 1
}

timeout 300 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || {
  tail -n 20 "$out/run.log"
  exit 1
}
grep "RESET_X" "$out/run.log"
[ "$(grep RESET_X "$out/run.log" | tail -n 1)" = "RESET_X PASS" ]
