#!/usr/bin/env bash
# Lint of lnu_lane with Verilator, Icarus and Yosys
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane/lint"
rtl="$root/rtl"
mkdir -p "$build"
packages=("$rtl/lnu_tables_pkg.sv" "$rtl/lnu_pkg.sv" "$rtl/lnu_fp_pkg.sv" "$rtl/lnu_lane_pkg.sv")
models=("$root/tests/lane/test_model_fakeram_256x64.sv" "$root/tests/lane/test_model_fakeram7_256x32.sv" "$root/tests/lane/test_model_icg.sv")
failed=0

echo "lint: verilator -Wall"
if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module lnu_lane -y "$rtl" "$root/tests/lane/lint.vlt" \
    "${packages[@]}" "$rtl/lnu_lane.sv" "${models[@]}" > "$build/verilator.log" 2>&1; then
  echo "lint: verilator clean"
else
  grep '^%' "$build/verilator.log" | head -20
  failed=1
fi

# Module files that the lane reaches, found through their instances
modules=()
pending=(lnu_lane)
while [ ${#pending[@]} -gt 0 ]; do
  name=${pending[0]}
  pending=("${pending[@]:1}")
  file="$rtl/$name.sv"
  case " ${modules[*]} " in *" $file "*) continue ;; esac
  [ -f "$file" ] || continue
  modules+=("$file")
  pending+=($(grep -oE '^\s*lnu_[a-z0-9_]+\s+(#\s*\(|u_)' "$file" | awk '{ print $1 }'))
done

echo "lint: iverilog -g2012"
if iverilog -g2012 -s lnu_lane -o "$build/lnu_lane.vvp" "${packages[@]}" "${modules[@]}" "${models[@]}" > "$build/iverilog.log" 2>&1; then
  echo "lint: iverilog clean"
else
  head -20 "$build/iverilog.log"
  failed=1
fi

echo "lint: yosys read_slang"
if yosys -q -l "$build/yosys.log" -p "read_slang -y $rtl --libext .sv ${packages[*]} $rtl/lnu_lane.sv ${models[*]} --top lnu_lane; hierarchy -check -top lnu_lane" > /dev/null 2>&1; then
  echo "lint: yosys clean"
else
  grep -i -E 'error|warning' "$build/yosys.log" | head -20
  failed=1
fi

[ "$failed" -eq 0 ] && echo "lint: all clean"
exit "$failed"
