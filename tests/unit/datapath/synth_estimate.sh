#!/usr/bin/env bash
# Quick synthesis and SS timing of datapath modules
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/datapath/synth"
library="$build/lib"
flow="${FLOW_HOME:-/opt/orfs/flow}"
platform_lib="$flow/platforms/asap7/lib/NLDM"
mkdir -p "$library"

tops=("$@")
if [ ${#tops[@]} -eq 0 ]; then
  tops=(lnu_fp_add lnu_fp_mul)
fi

# Unpack the SS libraries once
for group in AO OA SIMPLE INVBUF; do
  if [ ! -s "$library/${group}_RVT_SS.lib" ]; then
    zcat "$platform_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$library/${group}_RVT_SS.lib"
  fi
done
cp -u "$platform_lib"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$library/SEQ_RVT_SS.lib"
libraries=("$library"/AO_RVT_SS.lib "$library"/OA_RVT_SS.lib "$library"/SIMPLE_RVT_SS.lib "$library"/INVBUF_RVT_SS.lib "$library"/SEQ_RVT_SS.lib)
liberty_args=""
for lib in "${libraries[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done

# Match the flow's driver and load for ABC
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$build/abc.constr"

sources=(rtl/lnu_pkg.sv rtl/lnu_fp_pkg.sv rtl/lnu_tables_pkg.sv rtl/lnu_fp_lzc.sv rtl/lnu_fp_prefix_add.sv rtl/lnu_fp_align.sv
  rtl/lnu_fp_increment.sv rtl/lnu_fp_csa_tree.sv rtl/lnu_fp_add.sv rtl/lnu_fp_mul.sv rtl/lnu_bf16_to_fp32.sv rtl/lnu_fp32_to_bf16.sv
  rtl/lnu_int_to_fp32.sv rtl/lnu_lane_dropout.sv rtl/lnu_lane_welford.sv rtl/lnu_lane_normalize.sv)
period_ps=1111

# Operands come from registers, so inputs arrive one clock-to-output delay late
input_delay_ps=90

cd "$root"
for top in "${tops[@]}"; do
  echo "synth_estimate: synthesizing $top"
  yosys -q -l "$build/$top.yosys.log" -p "
    read_slang ${sources[*]} --top $top --keep-hierarchy
    synth -flatten -top $top -extra-map $flow/platforms/common/lcu_kogge_stone.v
    dfflibmap -liberty $library/SEQ_RVT_SS.lib
    opt
    abc -script $flow/scripts/abc_speed.script -D $period_ps -constr $build/abc.constr $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean
    rename -wire t:DFF*
    stat $liberty_args
    write_verilog -noattr $build/$top.v
  "
  awk '/cells$/ { cells = $1 } /Chip area/ { area = $NF } END { printf "  %d cells, %.1f um2\n", cells, area }' "$build/$top.yosys.log"

  echo "synth_estimate: timing $top at the SS corner"
  cat > "$build/$top.sta.tcl" <<TCL
foreach lib {${libraries[*]}} { read_liberty \$lib }
read_verilog $build/$top.v
link_design $top
create_clock -name clk -period $period_ps [get_ports clk]
set_input_delay $input_delay_ps -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.002 [all_outputs]
report_checks -path_delay max -group_path_count 1 -format full -digits 1
foreach cell [get_cells -filter "ref_name =~ DFF*"] {
  set q [get_pins -of_objects \$cell -filter "direction == output"]
  set slack [get_property [get_pins -of_objects \$cell -filter "lib_pin_name == D"] slack_max]
  puts "register [get_full_name [get_nets -of_objects \$q]] \$slack"
}
report_worst_slack -max -digits 1
TCL
  sta -no_splash -exit "$build/$top.sta.tcl" > "$build/$top.sta.log" 2>&1 || true

  # Summarize the worst slack of each register
  awk '$1 == "register" { name = $2; sub(/\[[0-9]+\]$/, "", name); if (!(name in worst) || $3 < worst[name]) worst[name] = $3 } END { for (name in worst) printf "  %-32s slack %7.1f ps\n", name, worst[name] }' "$build/$top.sta.log" | sort -k3 -n | head -12
  grep -E "^worst slack" "$build/$top.sta.log"
done
