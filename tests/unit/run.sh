#!/usr/bin/env bash
# Build and run the bank unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
bench=${UNIT_BENCH:-$root/tests/unit/sf_bank_parity_tb.sv}
top=$(basename "$bench" .sv)
jobs=3

fail() {
  echo "unit: FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$build"

# Keep the package first, then the bank and its macro models
sources=("$root/rtl/sf_pkg.sv" "$root/rtl/sf_clock_gate.sv")
sources+=("$root"/rtl/sf_sram_*.sv "$root"/rtl/sf_bank*.sv "$root"/tb/macros/*.v)
sources+=("$root/tests/unit/icg_latch_model.sv" "$bench")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

echo "unit: building $top in $build"
rm -rf "$build/obj"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j "$jobs" --build-jobs "$jobs" \
     --top-module "$top" -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi

echo "unit: running $top"
timeout 120 "$build/obj/V$top" | tee "$build/run.log"
status=${PIPESTATUS[0]}

# Skip the simulator's closing report when looking for the verdict
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  fail "simulation exited with status $status"
fi
if grep -q 'BENCH FAIL' "$build/run.log" || [ "$last" != "BENCH PASS" ]; then
  fail "no BENCH PASS, see $build/run.log"
fi
echo "unit: PASS"
