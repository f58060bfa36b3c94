#!/usr/bin/env bash
# Unit tests of the lane merge, row statistics, configuration and halving units
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/sequenced"
build="$root/build/sequenced"
rtl="$root/rtl"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "run: PASS $2"
  else
    failed=$((failed + 1))
    echo "run: FAIL $2 (log in $3)"
  fi
}

# Packages first, then the FP primitives and the unit
sources() {
  local list="$rtl/lnu_pkg.sv $rtl/lnu_fp_pkg.sv $rtl/lnu_tables_pkg.sv"
  for file in "$rtl"/lnu_fp_*.sv "$rtl"/lnu_int_to_fp32.sv "$rtl"/lnu_seq_*.sv; do
    if [ "$file" != "$rtl/lnu_fp_pkg.sv" ] && [ "$file" != "$rtl/$1.sv" ]; then
      list="$list $file"
    fi
  done
  echo "$list $rtl/$1.sv"
}

echo "run: generating vectors"
python3 "$here/make_vectors.py" "$build/vectors" 2> "$build/vectors.log"
record $? "vector generation" "$build/vectors.log"

for unit in seq_half lane_merge row_stats config_derive; do
  top="lnu_$unit"
  files=$(sources "$top")

  # Lint with the three front ends
  # Only warnings located in this part's files count; package parameters
  # that a unit does not use are not warnings.
  echo "run: linting $top"
  log="$build/$top.lint.log"
  verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module "$top" $files > "$log" 2>&1
  status=$?
  if grep -E "^%(Error|Warning-[A-Z]+: ($rtl/$top.sv|$rtl/lnu_seq_))" "$log"; then
    status=1
  fi
  record $status "$top verilator lint" "$log"
  log="$build/$top.icarus.log"
  iverilog -g2012 -o "$build/$top.vvp" -s "$top" $files > "$log" 2>&1
  record $? "$top icarus" "$log"
  log="$build/$top.yosys.log"
  yosys -q -p "read_slang $files --top $top; hierarchy -check -top $top; proc; check -assert" > "$log" 2>&1
  record $? "$top yosys" "$log"

  # Build and run the bench against the model's vectors
  echo "run: simulating $top"
  log="$build/$top.sim.log"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj_$unit" \
      --top-module "tb_$top" $files "$here/tb_$top.sv" > "$build/$top.build.log" 2>&1; then
    "$build/obj_$unit/Vtb_$top" +vectors="$build/vectors/$unit.txt" > "$log" 2>&1
    grep "^tb_$top" "$log"
    grep -q "^tb_$top: PASS" "$log"
    record $? "$top simulation" "$log"
  else
    record 1 "$top build" "$build/$top.build.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
