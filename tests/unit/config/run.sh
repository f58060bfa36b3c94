#!/usr/bin/env bash
# Clocking, register file and core configuration checks
set -u

cd "$(dirname "$0")/../../.."
build=build/config
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# Other modules, such as lnu_config_derive, come from the rtl/ library
packages="rtl/lnu_pkg.sv rtl/lnu_fp_pkg.sv rtl/lnu_tables_pkg.sv"
own="rtl/lnu_reset_sync.sv rtl/lnu_clock_mux.sv rtl/lnu_clocking.sv rtl/lnu_axi_regs.sv rtl/lnu_core_config.sv"
sources="$packages $own"
seeds="${SEEDS:-1 2 3 4 5 6 7 8}"

# Lint every module with Verilator
for top in lnu_reset_sync lnu_clock_mux lnu_clocking lnu_axi_regs lnu_core_config; do
  echo "lint $top"
  verilator --lint-only -Wall -Wno-fatal tests/unit/config/lint.vlt $sources -y rtl --top-module "$top" \
    > "$build/lint_$top.log" 2>&1
  status=$?
  if grep -E "^%(Warning|Error).*(${own// /|})" "$build/lint_$top.log"; then
    status=1
  fi
  record $status "verilator lint $top"
done

# Read with Yosys and check the structure
for top in lnu_clocking lnu_axi_regs lnu_core_config; do
  echo "yosys $top"
  script="read_slang $sources -y rtl --libext .sv --top $top; synth -top $top -flatten"
  script="$script; select -assert-none t:\$_DLATCH* t:\$dlatch* t:\$_DFFSR* t:\$_ALDFF* t:\$adff* t:\$_DFF_??[01]_ t:\$_DFFE_??[01]?_"
  case $top in
    lnu_axi_regs)
      script="$script; select -assert-none o:* %ci1 c:* %i t:\$_DFF* t:\$_SDFF* %u %d"
      ;;
    lnu_clocking)
      script="$script; select -assert-none o:axi_phase o:core_rst %u %ci1 c:* %i t:\$_DFF* t:\$_SDFF* %u %d"
      ;;
  esac
  yosys -q -l "$build/yosys_$top.log" -p "$script" > /dev/null 2>&1
  record $? "yosys structure $top"
done

# Simulate with Icarus
echo "icarus build"
mkdir -p "$build/icarus"
iverilog -g2012 -Y .sv -y rtl -s tb_config -o "$build/icarus/tb_config.vvp" $sources tests/unit/config/tb_config.sv \
  > "$build/icarus/compile.log" 2>&1
status=$?
record $status "icarus build"
if [ $status -eq 0 ]; then
  vvp -n "$build/icarus/tb_config.vvp" > "$build/icarus/run.log" 2>&1
  grep -E "^(PASS|FAIL)|ERROR|passed|latency|held|starts" "$build/icarus/run.log" | sed 's/^/  icarus /'
  grep -q "tb_config: [0-9]* passed, 0 failed" "$build/icarus/run.log"
  record $? "icarus tb_config"
fi

# Simulate with Verilator from random initial state
# Keep each process in one C++ function, because Verilator 5.046 loses the
# state of a fork when it splits a long initial block.
echo "verilator build"
verilator --binary --timing -j 2 --output-split-cfuncs 0 --x-assign unique --x-initial unique -Wno-TIMESCALEMOD \
  --top-module tb_config -Mdir "$build/verilator" -o tb_config -y rtl $sources tests/unit/config/tb_config.sv \
  > "$build/verilator_build.log" 2>&1
status=$?
record $status "verilator build"
if [ $status -eq 0 ]; then
  for seed in $seeds; do
    "$build/verilator/tb_config" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/verilator_seed_$seed.log" 2>&1
    grep -E "^FAIL|ERROR|passed" "$build/verilator_seed_$seed.log" | sed "s/^/  seed $seed /"
    grep -q "tb_config: [0-9]* passed, 0 failed" "$build/verilator_seed_$seed.log"
    record $? "verilator tb_config seed $seed"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
