#!/usr/bin/env bash
# Quick synthesis and slow-corner timing of the sequenced FP units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/sequenced/synth"
library="$build/lib"
flow="${FLOW_HOME:-/opt/orfs/flow}"
platform_lib="$flow/platforms/asap7/lib/NLDM"
period_ps=1111
mkdir -p "$library"

if [ $# -eq 0 ]; then
  set -- lnu_lane_merge lnu_row_stats lnu_config_derive
fi

# Unpack the SS libraries once
for group in AO OA SIMPLE INVBUF; do
  if [ ! -s "$library/${group}_RVT_SS.lib" ]; then
    zcat "$platform_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$library/${group}_RVT_SS.lib"
  fi
done
cp -u "$platform_lib"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$library/SEQ_RVT_SS.lib"
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$build/abc.constr"
libraries=("$library"/AO_RVT_SS.lib "$library"/OA_RVT_SS.lib "$library"/SIMPLE_RVT_SS.lib "$library"/INVBUF_RVT_SS.lib "$library"/SEQ_RVT_SS.lib)
liberty_args=""
for lib in "${libraries[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done

# Packages first, then the FP primitives
sources="$root/rtl/lnu_pkg.sv $root/rtl/lnu_fp_pkg.sv $root/rtl/lnu_tables_pkg.sv"
for file in "$root"/rtl/lnu_fp_*.sv "$root"/rtl/lnu_int_to_fp32.sv "$root"/rtl/lnu_seq_*.sv; do
  if [ "$file" != "$root/rtl/lnu_fp_pkg.sv" ]; then
    sources="$sources $file"
  fi
done

for top in "$@"; do
  echo "synth_estimate: synthesizing $top"
  yosys -q -l "$build/$top.yosys.log" -p "
    read_slang $sources $root/rtl/$top.sv --top $top
    synth -flatten -top $top -extra-map $flow/platforms/common/lcu_kogge_stone.v
    dfflibmap -liberty $library/SEQ_RVT_SS.lib
    opt
    abc -script $flow/scripts/abc_speed.script -D $period_ps -constr $build/abc.constr $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean
    stat $liberty_args
    write_verilog -noattr $build/$top.v
  "
  awk '/cells$/ { cells = $1 } /DFF/ && /_ASAP7/ { flops += $1 } /Chip area/ { area = $NF } END { printf "  %d cells (%d flip-flops), %.1f um2\n", cells, flops, area }' "$build/$top.yosys.log"

  echo "synth_estimate: timing $top at the SS corner"
  cat > "$build/$top.sta.tcl" <<TCL
foreach lib {${libraries[*]}} { read_liberty \$lib }
read_verilog $build/$top.v
link_design $top
create_clock -name clk -period $period_ps [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.002 [all_outputs]
report_checks -path_delay max -group_path_count 3 -format full -digits 1
report_worst_slack -max -digits 1
TCL
  sta -no_splash -exit "$build/$top.sta.tcl" > "$build/$top.sta.log" 2>&1 || true
  grep -E "^worst slack" "$build/$top.sta.log"
done
