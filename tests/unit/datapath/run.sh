#!/usr/bin/env bash
# Datapath unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/datapath"
here="$root/tests/unit/datapath"
mkdir -p "$build"
cd "$root"

packages=(rtl/lnu_pkg.sv rtl/lnu_fp_pkg.sv rtl/lnu_tables_pkg.sv)
primitives=(rtl/lnu_fp_lzc.sv rtl/lnu_fp_prefix_add.sv rtl/lnu_fp_align.sv rtl/lnu_fp_increment.sv rtl/lnu_fp_csa_tree.sv rtl/lnu_fp_add.sv rtl/lnu_fp_mul.sv rtl/lnu_bf16_to_fp32.sv rtl/lnu_fp32_to_bf16.sv rtl/lnu_int_to_fp32.sv)
datapaths=(rtl/lnu_lane_dropout.sv rtl/lnu_lane_welford.sv rtl/lnu_lane_normalize.sv)
sources=("${packages[@]}" "${primitives[@]}" "${datapaths[@]}")
tops=(lnu_fp_add lnu_fp_mul lnu_bf16_to_fp32 lnu_fp32_to_bf16 lnu_int_to_fp32 lnu_lane_dropout lnu_lane_welford lnu_lane_normalize)

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Lint every module on its own
for top in "${tops[@]}"; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl --top-module "$top" "${sources[@]}" > "$build/lint_$top.log" 2>&1
  record $? "verilator lint $top"
done

# Read with Icarus and Yosys
for top in "${tops[@]}"; do
  iverilog -g2012 -o "$build/icarus_$top.vvp" -s "$top" "${sources[@]}" > "$build/icarus_$top.log" 2>&1
  status=$?
  if grep -q "sorry\|warning" "$build/icarus_$top.log"; then
    status=1
  fi
  record $status "icarus read $top"
done
yosys -q -l "$build/yosys_read.log" -p "read_slang ${sources[*]}; hierarchy -check; proc; check -assert" > /dev/null 2>&1
record $? "yosys read"

# Generate reference vectors
echo "run: generating vectors"
python3 "$here/gen_primitives.py" "$build/primitives.txt" 20000 1 || exit 1
python3 "$here/gen_lane.py" dropout "$build" 1 || exit 1
python3 "$here/gen_lane.py" normalize "$build" 1 || exit 1
python3 "$here/gen_lane.py" normalize "$build" 2 || exit 1
python3 "$here/gen_lane.py" welford "$build" 1 || exit 1

# Build a testbench and run it
run_bench() {
  local bench=$1
  shift
  local folder="$build/obj_$bench"
  if [ ! -x "$folder/V$bench" ] || [ -n "$(find "${sources[@]}" "$here/$bench.sv" -newer "$folder/V$bench" 2>/dev/null)" ]; then
    echo "run: building $bench"
    verilator --binary --timing --timescale 1ns/10ps -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
      -Irtl --top-module "$bench" -Mdir "$folder" "${sources[@]}" "$here/$bench.sv" > "$build/build_$bench.log" 2>&1
    if [ $? -ne 0 ]; then
      grep -i "error\|warning" "$build/build_$bench.log" | head -5
      record 1 "$bench build"
      return
    fi
  fi
  "$folder/V$bench" "$@" | tee "$build/$bench.log" | grep -v "^- "
  grep -q "^PASS $bench" "$build/$bench.log"
  record $? "$bench $*"
}

run_bench tb_fp_primitives +vectors="$build/primitives.txt"
run_bench tb_lane_dropout +vectors="$build/dropout.txt"
run_bench tb_lane_normalize +vectors="$build/normalize_1.txt" +gaps=30
run_bench tb_lane_normalize +vectors="$build/normalize_2.txt" +gaps=0
run_bench tb_lane_welford +stimulus="$build/welford_in.txt" +expected="$build/welford_out.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
