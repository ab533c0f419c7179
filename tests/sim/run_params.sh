#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

command -v verilator >/dev/null
command -v python3 >/dev/null

# BENCH FILES AND RUNS FROM THE DESIGN DESCRIPTION
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ]
models=(tb/models/*.sv)

failed=0
for num_pregs in 384 512; do
  out=build/tb/params_$num_pregs
  mkdir -p "$out"

  # BUILD
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
         -DREN_NUM_PREGS=$num_pregs --Mdir "$out/obj" --top-module renamer_tb -o renamer_tb \
         "${bench[@]}" "${models[@]}" "${rtl[@]}" > "$out/build.log" 2>&1; then
    grep %Error "$out/build.log" | head -n 20
    echo "NUM_PREGS $num_pregs: build failed"
    exit 1
  fi

  # RUNS
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    if timeout 120 "$out/obj/renamer_tb" $run +period_ns=1.25 > "$log" 2>&1; then
      status=0
    else
      status=$?
    fi
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "NUM_PREGS $num_pregs $name: pass"
    else
      echo "NUM_PREGS $num_pregs $name: FAIL (exit $status)"
      grep "BENCH FAIL" "$log" | head -n 5 || tail -n 5 "$log"
      failed=$((failed + 1))
    fi
  done
done

[ "$failed" -eq 0 ]
