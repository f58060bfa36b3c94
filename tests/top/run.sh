#!/usr/bin/env bash
# Top-level checks
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="$root/rtl"
tests="$root/tests/top"
lane_tests="$root/tests/lane"
build="$root/build/top/run"
mkdir -p "$build"

passed=0
failed=0

report() {
  if [ "$2" = 0 ]; then
    echo "run: $1 PASS"
    passed=$((passed + 1))
  else
    echo "run: $1 FAIL"
    failed=$((failed + 1))
  fi
}

packages=("$rtl/lnu_tables_pkg.sv" "$rtl/lnu_pkg.sv" "$rtl/lnu_fp_pkg.sv" "$rtl/lnu_lane_pkg.sv")
models=("$lane_tests/test_model_icg.sv" "$lane_tests/test_model_fakeram_256x64.sv" "$lane_tests/test_model_fakeram7_256x32.sv")
units=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')

# Lint the whole design
echo "run: lint of lnu with every unit"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module lnu "$tests/lint.vlt" "$lane_tests/lint.vlt" \
  "${packages[@]}" $units "${models[@]}" > "$build/lint.log" 2>&1
status=$?
grep -E '^%(Warning|Error)' "$build/lint.log" | head -10 | sed 's/^/  /'
report lint $status

# Read with Yosys, lanes as black boxes, and count cells
echo "run: yosys read_slang and synth of lnu, lanes as black boxes"
{
  echo "(* blackbox *)"
  awk '/^module lnu_lane/,/^\);/' "$rtl/lnu_lane.sv"
  echo "endmodule"
} > "$build/lnu_lane_blackbox.sv"
printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > "$build/icg_blackbox.sv"
top_units=$(echo $units | tr ' ' '\n' | grep -v '/lnu_lane\|/lnu_sram\|/lnu_mask_hash' | tr '\n' ' ')
yosys -q -l "$build/yosys.log" -p "read_slang ${packages[*]} $top_units $build/lnu_lane_blackbox.sv $build/icg_blackbox.sv --top lnu; hierarchy -top lnu; synth -top lnu; tee -q -o $build/yosys_stat.txt stat" > /dev/null 2>&1
status=$?
if [ $status = 0 ]; then
  echo "run: $(grep -E '^ +[0-9]+ cells$' "$build/yosys_stat.txt" | tail -1 | awk '{print $1}') generic cells, lanes as black boxes"
else
  grep -iE 'error' "$build/yosys.log" | head -5 | sed 's/^/  /'
fi
report yosys $status

# Flow test with lane stand-ins, in Icarus
echo "run: flow test with lane stand-ins (Icarus)"
flow_files=("$rtl/lnu_pkg.sv" "$rtl/lnu_fp_pkg.sv" "$rtl/lnu_lane_pkg.sv" "$rtl/lnu.sv" "$rtl"/lnu_top_*.sv
  "$rtl/lnu_clock_gate.sv" "$rtl/lnu_clocking.sv" "$rtl/lnu_clock_mux.sv" "$rtl/lnu_reset_sync.sv"
  "$rtl/lnu_axi_regs.sv" "$rtl/lnu_core_config.sv" "$tests"/standin/*.sv "$lane_tests/test_model_icg.sv" "$tests/tb_lnu_flow.sv")
if iverilog -g2012 -o "$build/flow.vvp" "${flow_files[@]}" > "$build/flow_build.log" 2>&1; then
  timeout 1200 vvp -n "$build/flow.vvp" +seed=1 > "$build/flow.log" 2>&1
  grep -E '^(step|PASS|FAIL|rows)' "$build/flow.log" | sed 's/^/  /'
  grep -E '^ERROR' "$build/flow.log" | head -10 | sed 's/^/  /'
  grep -qE '^[0-9]+ passed, 0 failed$' "$build/flow.log"
  report flow $?
else
  head -10 "$build/flow_build.log" | sed 's/^/  /'
  report flow 1
fi

# Smoke test with the real lanes against the reference model, in Verilator
echo "run: building the smoke test with the real lanes (Verilator)"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -y "$rtl" --top-module tb_lnu_smoke -Mdir "$build/smoke" -o tb_lnu_smoke \
    "${packages[@]}" "${models[@]}" "$tests/tb_lnu_smoke.sv" > "$build/smoke_build.log" 2>&1; then
  while read -r name width rows seed rate options; do
    vectors="$build/$name"
    python3 "$tests/make_smoke.py" "$vectors" --width "$width" --rows "$rows" --seed "$seed" --rate "$rate" | sed 's/^/  /'
    "$build/smoke/tb_lnu_smoke" +vectors="$vectors" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" $options > "$vectors.log" 2>&1
    grep -E '^(ERROR|FIGURE)' "$vectors.log" | head -10 | sed 's/^/  /'
    status=1
    if grep -q '^RESULT PASS' "$vectors.log"; then
      status=0
    fi
    # The widest rows must come at one every 1,024 cycles
    if [ "$width" = 8192 ] && ! grep -qE 'start every (10[0-2][0-9]|[0-9]{1,3}) cycles' "$vectors.log"; then
      status=1
    fi
    report "$name" $status
  done <<'CASES'
smoke_64 64 6 1 0x4000
smoke_512 512 4 2 0x1000
smoke_8192_rate 8192 3 3 0x0800 +full_rate
CASES
else
  tail -10 "$build/smoke_build.log" | sed 's/^/  /'
  report smoke_build 1
fi

# Optional: the whole design in Icarus, which takes several minutes
if [ "${FULL_ICARUS:-0}" = 1 ]; then
  echo "run: Icarus read of lnu with every unit"
  iverilog -g2012 -o "$build/full.vvp" -s lnu "${packages[@]}" $units "${models[@]}" > "$build/icarus.log" 2>&1
  status=$?
  head -10 "$build/icarus.log" | sed 's/^/  /'
  report icarus $status
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
