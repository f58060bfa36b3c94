#!/bin/bash
# Four-state reset simulation of lnu

set -u
cd "$(dirname "$0")/../.."

build=build/tb/reset_x
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"

# Packages first; LNU_TOP can name other files for the top module
packages="rtl/lnu_pkg.sv rtl/lnu_fp_pkg.sv rtl/lnu_lane_pkg.sv rtl/lnu_tables_pkg.sv"
top=${LNU_TOP:-rtl/lnu.sv}
sources=$(ls rtl/*.sv | grep -v -x -F -e rtl/lnu.sv -e rtl/lnu_pkg.sv -e rtl/lnu_fp_pkg.sv -e rtl/lnu_lane_pkg.sv -e rtl/lnu_tables_pkg.sv)

# SRAM test models, and the kit's clock gate (Icarus cannot parse the kit's SRAM models)
models="tests/lane/test_model_fakeram_256x64.sv tests/lane/test_model_fakeram7_256x32.sv"
models="$models $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x/icg_lvt_model.sv"

echo "compiling with Icarus into $build"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s lnu_reset_x_tb \
    $packages $sources $top $models tests/reset_x/lnu_reset_x_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | head -20
  echo "0 passed, 3 failed"
  exit 1
fi

# Release both resets together, then one after the other, three simulations side by side
cases="together core_first axi_first"
for name in $cases; do
  echo "running $name"
  vvp -n "$build/reset_x.vvp" "+case=$name" > "$build/$name.log" 2>&1 &
done
wait

passed=0
failed=0
for name in $cases; do
  log="$build/$name.log"
  if grep -q "^RESET_X PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -E "unknown in|RESET_X FAIL|ERROR|error" "$log" | head -20
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
