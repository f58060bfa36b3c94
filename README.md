# Pleiku-LNU

Pleiku-LNU is the fused dropout, residual-add and layer-norm unit of one compute
tile of a transformer training accelerator. In forward mode it drops activation
elements with a counter-based hash, scales the survivors, adds the residual in
FP32, and emits the new residual and the normalized row. In backward mode it
recomputes the statistics, replays the same masks, and emits the residual and
activation gradients. It is built on ASAP7 for a 900 MHz core clock as eight
hardened lane partitions (`lnu_lane`, ten SRAMs each) and a top level (`lnu`)
that holds the stream ports, the row controller, the statistics reduction, the
reciprocal root and the AXI4-Lite registers.

![Placed lane partition](runs/pictures/lane_place.png)

*One lane partition after detailed placement (run 003, commit `8bdf3b5`): the
macro band along the north edge, the logic below it.*

**Status: not signed off.** The RTL, the testbench and the flow through
placement are in place at both levels. Clock trees, routing, GDS and the full
sign-off run are not. Each figure below names the run record and the commit
that made it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, 8,192-wide rows | 1,024 cycles a row | 1,024 | run 005, `45190d8` |
| 512-wide rows | stated in the specification | 81 cycles a row | run 005, `45190d8` |
| Testbench on the RTL | every run passes | 11 of 11, 16.7 s | run 005, `45190d8` |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 14 of 20 | run 005, `45190d8` |
| Control outputs known after reset | every case | 3 of 3 | run 005, `7af34ac` |
| Lane size | 78,000 logic cells (1.5 x 52,000) | 97,470 | run 003, `8bdf3b5` |
| Top size | 48,000 logic cells (1.5 x 32,000) | 48,151 (52,865 cells) | CI synthesis of `45190d8` |
| Placed setup slack at SS, lane | no worse than -55 ps | -40.5 ps (repeated exactly by CI on `45190d8`) | run 003, `8bdf3b5` |
| Lane floorplan and scan check | every item | 41 of 41 | `flow/check_floorplan.py`, CI on `45190d8` |
| Placed setup slack at SS, top | no worse than -55 ps | -186.7 ps on `axi_aresetn` only (an SDC fault, since fixed but not placed again), -1.5 ps elsewhere | run 004, `a8f2323` |
| Lane utilization | 54% | 54.0% at the floorplan, 48.6% placed before repair (194.4 x 216.0 um) | run 003, `8bdf3b5` |
| SLVT share, lane | at most 28% of cells | 27.0% at placement | run 003, `8bdf3b5` |
| Abutted lane-bus nets | pin to pin | 4,008 of 4,008 | run 004, `1f850b1` |
| Clock insertion and skew, hold, IR drop, DRC, LVS, flat timing | specification | not yet run | |

`signoff/pending` lists every open item with its figure and cause.

## What is closed and what is open

Closed:
- The specification, the interface document, the design review table and the
  per-partition budgets (`doc/`).
- The bit-exact Python reference model and its tests (`model/`, `tests/model`).
- The whole RTL at full size (`rtl/`), with unit benches for the arithmetic,
  the sequenced units, the clocking and registers, the lane and the top.
- The self-checking top-level testbench (`tb/`, eleven runs) and the
  four-state reset simulation (`tests/reset_x`).
- Constraints for both levels and modes, ORFS synthesis of each level and the
  own flow through detailed placement, with a floorplan check
  (`constraints/`, `flow/`).

Open:
- The lane is 97,470 logic cells against the size bar of 78,000 (runs 001 to
  003), and the top 48,151 against 48,000 since its shared units register
  their operands.
- The top's placed setup slack is -186.7 ps, only on the asynchronous
  `axi_aresetn`, which the SDC had given the AXI port's outside delay under a
  1.111 ns bound (run 004). The SDC now counts the reset pins from the pin;
  the top has not been placed again since. Every other top path is within
  -1.5 ps. The top's trial global route (on the earlier placement) overflowed
  by 4,534.
- Clock trees, routing, GDS, the hand-off views, flat timing, coverage, gate
  simulation, scan shift simulation and the full sign-off run.
- RTL freeze is not declared, so the lane outline still follows each
  synthesis.

## Running it

You need the tools of the ASAP7 open flow as installed on this machine:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the sign-off
command `signoff`, which is the project's judge.

The test command is:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,mutants` on the top and `--only lock,design,bench` on the
lane, the lane flow through detailed placement with the floorplan check, and
`signoff run --early` on the placed lane and the top's netlist. `.ci/run`
installs what is missing and calls it.

Other targets: `make lane` and `make top` run each level's flow through
placement and timing reports, one stage at a time (`make lane-floorplan`,
`make lane-place`, `make top-route` and so on); a stage reruns only when the
content of its inputs changes. `bash tb/run.sh` runs the testbench alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, lane bus, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file; `lnu_tables_pkg.sv` is generated by `model/tables.py` |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/cases/` | the top-level testbench and its vectors, generated by `tests/cases/generate.py` |
| `tests/` | model tests, unit benches, the lane and top benches, the four-state reset simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl and Python stages |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
