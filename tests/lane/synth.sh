#!/usr/bin/env bash
# Quick synthesis of lnu_lane: cells by module and slow-corner register timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane/synth"
library="$build/lib"
flow="${FLOW_HOME:-/opt/orfs/flow}"
platform="$flow/platforms/asap7"
period_ps=1111
mkdir -p "$library"

# Unpack the LVT slow-corner libraries once
echo "synth: preparing libraries"
for group in AO OA SIMPLE INVBUF; do
  if [ ! -s "$library/${group}_LVT_SS.lib" ]; then
    zcat "$platform"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > "$library/${group}_LVT_SS.lib"
  fi
done
cp -u "$platform"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$library/SEQ_LVT_SS.lib"
libraries=("$library"/AO_LVT_SS.lib "$library"/OA_LVT_SS.lib "$library"/SIMPLE_LVT_SS.lib "$library"/INVBUF_LVT_SS.lib "$library"/SEQ_LVT_SS.lib)
liberty_args=""
for lib in "${libraries[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"

# Macros and the clock gate cell stay black boxes
cat > "$build/blackboxes.v" <<'EOF'
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
EOF

# Packages first; the modules come from the RTL folder by name
rtl="$root/rtl"
packages="$rtl/lnu_tables_pkg.sv $rtl/lnu_pkg.sv $rtl/lnu_fp_pkg.sv $rtl/lnu_lane_pkg.sv"

echo "synth: synthesizing lnu_lane"
yosys -q -l "$build/lnu_lane.yosys.log" -p "
  read_verilog -sv $build/blackboxes.v
  read_slang -y $rtl --libext .sv $packages $rtl/lnu_lane.sv --top lnu_lane --keep-hierarchy
  hierarchy -top lnu_lane
  synth -top lnu_lane -extra-map $flow/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $library/SEQ_LVT_SS.lib
  opt
  abc -script $flow/scripts/abc_speed.script -D $period_ps -constr $build/abc.constr $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
  opt_clean
  tee -o $build/lnu_lane.stat.txt stat -top lnu_lane $liberty_args
  flatten
  opt_clean
  rename -wire t:DFF*
  tee -o $build/lnu_lane.flat.txt stat $liberty_args
  write_verilog -noattr $build/lnu_lane.v
"

# Cells of each unit of the lane with its submodules, then the whole lane
echo "synth: cells by unit, submodules included"
python3 - "$build/lnu_lane.stat.txt" <<'PY'
import re
import sys

# Each module section is named module$instance.path and starts with its own cell count
local = {}
path = None
for line in open(sys.argv[1]):
    heading = re.match(r"^=== (\S+) ===$", line)
    if heading:
        name = heading.group(1)
        path = name.split("$", 1)[1] if "$" in name else name
        continue
    count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
    if count and path is not None and path not in local:
        local[path] = int(count.group(1))
units = sorted({key.split(".")[1] for key in local if key.count(".") >= 1})
total = 0
for unit in units:
    cells = sum(count for key, count in local.items() if key == "lnu_lane." + unit or key.startswith("lnu_lane." + unit + "."))
    total += cells
    print("  %-24s %7d" % (unit, cells))
    for child in sorted({key.split(".")[2] for key in local if key.startswith("lnu_lane." + unit + ".")}):
        inner = sum(count for key, count in local.items() if key == "lnu_lane.%s.%s" % (unit, child) or key.startswith("lnu_lane.%s.%s." % (unit, child)))
        if inner > 100:
            print("    %-22s %7d" % (child, inner))
print("  %-24s %7d" % ("lnu_lane itself", local.get("lnu_lane", 0)))
print("  %-24s %7d" % ("total", total + local.get("lnu_lane", 0)))
PY
awk '/cells$/ { cells = $1 } /Chip area/ { area = $NF } END { printf "  lnu_lane flat: %d cells, %.1f um2 without macros\n", cells, area }' "$build/lnu_lane.flat.txt"

echo "synth: timing at the slow corner"
cat > "$build/lnu_lane.sta.tcl" <<TCL
foreach lib {${libraries[*]}} { read_liberty \$lib }
read_verilog $build/lnu_lane.v
link_design lnu_lane
create_clock -name clk -period $period_ps [get_ports clk]
set_input_delay [expr $period_ps / 2] -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay [expr $period_ps / 2] -clock clk [all_outputs]
set_load 0.002 [all_outputs]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full -digits 1
report_worst_slack -max -digits 1
TCL
sta -no_splash -exit "$build/lnu_lane.sta.tcl" > "$build/lnu_lane.sta.log" 2>&1 || true
grep -E "^worst slack" "$build/lnu_lane.sta.log" || echo "synth: no timing result, see $build/lnu_lane.sta.log"
