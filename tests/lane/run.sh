#!/usr/bin/env bash
# Lane testbench: build, make the vectors of every case, run and count
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tests="$root/tests/lane"
build="$root/build/lane/bench"
seeds="${SEEDS:-1 2 3}"
mkdir -p "$build"

# Options: --kit-memories runs the kit's OR-write memory models, which the bench
# must reject; --icarus runs the four-state simulator in place of Verilator
memories=("$tests/test_model_fakeram_256x64.sv" "$tests/test_model_fakeram7_256x32.sv")
simulator=verilator
while [ $# -gt 0 ]; do
  case "$1" in
    --kit-memories)
      memories=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v" "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x32.v")
      shift
      ;;
    --icarus)
      simulator=icarus
      shift
      ;;
    *)
      break
      ;;
  esac
done
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(param_forward_64 forward_1024 backward forward_overlap backward_overlap advance_gaps backward_gaps mode_change ring_wrap reset)
fi

# Module files that the lane reaches, found through their instances
packages=("$root/rtl/lnu_tables_pkg.sv" "$root/rtl/lnu_pkg.sv" "$root/rtl/lnu_fp_pkg.sv" "$root/rtl/lnu_lane_pkg.sv")
modules=()
pending=(lnu_lane)
while [ ${#pending[@]} -gt 0 ]; do
  name=${pending[0]}
  pending=("${pending[@]:1}")
  file="$root/rtl/$name.sv"
  case " ${modules[*]} " in *" $file "*) continue ;; esac
  [ -f "$file" ] || continue
  modules+=("$file")
  pending+=($(grep -oE '^\s*lnu_[a-z0-9_]+\s+(#\s*\(|u_)' "$file" | awk '{ print $1 }'))
done
sources=("${packages[@]}" "${modules[@]}" "${memories[@]}" "$tests/test_model_icg.sv" "$tests/tb_lnu_lane.sv")

echo "run: building the bench with $simulator in $build"
if [ "$simulator" = icarus ]; then
  built=0
  iverilog -g2012 -s tb_lnu_lane -o "$build/tb_lnu_lane.vvp" "${sources[@]}" > "$build/build.log" 2>&1 && built=1
  bench=(vvp -n "$build/tb_lnu_lane.vvp")
else
  built=0
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --top-module tb_lnu_lane -Mdir "$build/obj" -o tb_lnu_lane \
    "${sources[@]}" > "$build/build.log" 2>&1 && built=1
  bench=("$build/obj/tb_lnu_lane")
fi
if [ "$built" -eq 0 ]; then
  tail -20 "$build/build.log"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi
"${bench[@]}" +figures | grep '^FIGURE' > "$build/figures.txt"
sed 's/^FIGURE /run: /' "$build/figures.txt"

passed=0
failed=0
for name in "${cases[@]}"; do
  for seed in $seeds; do
    vectors="$build/$name.$seed"
    if ! python3 "$tests/make_vectors.py" "$name" "$vectors" --figures "$build/figures.txt" --seed "$seed" > "$vectors.make.log" 2>&1; then
      tail -5 "$vectors.make.log"
      echo "run: $name seed $seed FAIL (vectors)"
      failed=$((failed + 1))
      continue
    fi
    "${bench[@]}" +vectors="$vectors" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$vectors.log" 2>&1
    grep -E '^ERROR' "$vectors.log" | head -10 | sed 's/^/  /'
    summary=$(grep -E '^[0-9]+ outputs' "$vectors.log")
    if grep -q '^RESULT PASS' "$vectors.log"; then
      echo "run: $name seed $seed PASS ($(cat "$vectors.make.log" | cut -d: -f2 | sed 's/^ //'); ${summary:-no summary})"
      passed=$((passed + 1))
    else
      echo "run: $name seed $seed FAIL"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
