#!/bin/bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
jobs=${TB_JOBS:-4}
period=1.111
# Every run unless some are named
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(forward backward widths backpressure narrow_after_wide core_reset axi_reset registers replay workload sustained_512
        joint_reset)
fi
mkdir -p "$build"

# Packages first, then the rest of the RTL
packages="rtl/lnu_pkg.sv rtl/lnu_fp_pkg.sv rtl/lnu_lane_pkg.sv rtl/lnu_tables_pkg.sv"
sources=$(ls rtl/*.sv | grep -v -x -F -e rtl/lnu_pkg.sv -e rtl/lnu_fp_pkg.sv -e rtl/lnu_lane_pkg.sv -e rtl/lnu_tables_pkg.sv)

# Test models of the SRAM macros and the clock gate
models="tests/lane/test_model_fakeram_256x64.sv tests/lane/test_model_fakeram7_256x32.sv tests/lane/test_model_icg.sv"

echo "building lnu_tb in $build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique \
    --top-module lnu_tb --Mdir "$build/obj" -o bench \
    $packages $sources $models tb/lnu_tb.sv > "$build/build.log" 2>&1; then
  grep -E "^%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/run.$run.log"
  "$build/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$log" 2>&1
  verdict=$(grep -v -E "^(FIGURE |- |$)" "$log" | tail -n 1)
  figures=$(grep -E "^FIGURE " "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  seconds=$(grep -o -E "cpu [0-9.]+ s" "$log" | head -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS $run ($seconds) $figures"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m 1 -E "ERROR|BENCH FAIL|%Error" "$log")"
    echo "     see $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
