#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/unit}
mkdir -p "$out"
failed=0

command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }

# name, top, parameters, then the files
build() {
  local name=$1 top=$2 params=$3
  shift 3
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module "$top" $params \
      -Mdir "$out/$name/obj" "$@" >"$out/$name/build.log" 2>&1; then
    echo "FAIL $name: build, see $out/$name/build.log"
    failed=1
    return 1
  fi
}

# name, top, seed
check() {
  local name=$1 top=$2 seed=$3
  local log="$out/$name/run_$seed.log"
  timeout 120 "$out/$name/obj/V$top" +seed=$seed +verilator+rand+reset+2 >"$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^PASS' "$log" || grep -q -E '^(FAIL|ERROR)' "$log"; then
    echo "FAIL $name seed $seed (exit $status), see $log"
    grep -E '^(FAIL|ERROR)' "$log" | head -5
    failed=1
  else
    echo "$(grep '^PASS' "$log") seed $seed"
  fi
}

for n in 320 384 512; do
  if build "free_list_$n" free_list_tb "-GNUM_PREGS=$n" \
      tests/unit/free_list_tb.sv rtl/ren_free_list.sv rtl/ren_rf_64x64.sv rtl/ren_clock_gate.sv \
      tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv; then
    check "free_list_$n" free_list_tb 1
    check "free_list_$n" free_list_tb 2
  fi
done

if build snapshot snapshot_tb "" \
    tests/unit/snapshot_tb.sv rtl/ren_snapshot.sv rtl/ren_sram_64x28.sv rtl/ren_clock_gate.sv \
    tb/models/fakeram7_64x28.sv tb/models/ICGx1_ASAP7_75t_L.sv; then
  check snapshot snapshot_tb 1
  check snapshot snapshot_tb 2
fi

if build reg_port reg_port_tb "" tests/unit/reg_port_tb.sv rtl/ren_reg_port.sv rtl/ren_sync.sv \
    rtl/ren_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv; then
  check reg_port reg_port_tb 1
  check reg_port reg_port_tb 2
fi

if build gates gates_tb "" tests/unit/gates_tb.sv rtl/ren_map.sv rtl/ren_retire_map.sv rtl/ren_busy.sv \
    rtl/ren_reg_port.sv rtl/ren_sync.sv rtl/ren_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv; then
  check gates gates_tb 1
  check gates gates_tb 2
fi

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAILED"
  exit 1
fi
echo "UNIT TESTS PASSED"
