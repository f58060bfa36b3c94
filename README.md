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

![Top level at global route](runs/pictures/top_groute.png)

*The top after global-route repair (run 009, flow of commit `74f6635`): the
logic in the west column, the clock trunk's buffers along the channel and in
the east strip, the eight lanes as frames.*

**Status: not signed off.** The RTL is frozen at commit `2d0cdc3`. Run 014
(`runs/014_clean_build.rst`, flow of `548ae40`) is `make signoff` from an
empty build folder on a new machine, the first rebuild of both levels from
committed files alone. The lane ran through every stage to GDS and views
and is SIGNOFF OPEN, open only on size and on the port registers' offset
from the mean clock arrival (59.4 ps against 55.5 ps, 29 of 672): setup
+23.0 ps at SS, hold +9.5 ps at FF, IR drop 0.478%, DRC 0, LVS clean. Its
ECO needed the two fixes of `548ae40` (new cells kept off the die's edge,
and an unrouted net retried; its third route attempt was clean). The top,
with the dense M8 and M9 supply mesh of `062e934`, reached global route
with no overflow and -65.9 ps of setup at SS after repair, and routed with
no violation (0 after 22 passes, 773.5 mm); its slow-corner ECO was
running at this landing, so the top has no verdict of run 014,
and its failing items below are still run 012's. A trial that splits the
wide clock gates before the tree gave -37.8 ps at the same stage and is not
yet in the flow (its test-enable nets need buffering). Each figure names
the run record and the commit that made it.

## Verdict by level

| Level | Verdict | Failing items by class | Run, commit |
|---|---|---|---|
| `lnu_lane` | SIGNOFF OPEN | open: size 97,759 cells against 78,000; clocks: port registers up to 59.4 ps from the mean arrival against 55.5 ps (29 of 672). Passes: 27 checks, among them slack (setup +23.0 ps, hold +9.5 ps), electrical, ir (0.478% against 0.5%), clock-pin slew (48.0 ps against 60 ps), rtl, equiv, drc (88 of 440 windows), lvs, gatesim, mutants, power (85.6 mW) | run 014, `548ae40` |
| `lnu` | no verdict: run 012's second sign-off run was stopped in drc and gatesim; run 013's top stopped in its ECO; run 014's top was in its ECO at this landing | run 012's items (run 013 changes the causes of lvs, routing, the channel's IR drop, the reset paths and the stream-port leaves, not yet judged): slack: setup -125.5 ps at SS, hold -59.0 ps at FF and -36.0 ps at TT, -150.3 ps at SS in shift mode (`axi_aresetn`); electrical: 33 pins over the slew limit at SS; size 48,151 (open). rtl: 160 registers of u_row_stats.store differ from the RTL (equiv to the synthesized netlist passes); ir: 7.0% (VDD) and 2.7% (VSS) against 1.5%; clocks: clock-pin slew 367.5 ps against 60 ps at 92 pins, port registers up to 130.5 ps from the mean; lvs: the mirrored south row's lanes stand elsewhere in the GDS than in the database; routing: four VDD rail shorts with the north lanes' obstructions. Passes so far: lock, placement, grid, design, structure, crossings, equiv, macros, bench, coverage, corners, parasitics, power, exceptions, constrained, sdc, mutants, and gatesim in the first run (killed for want of memory). Own checks: scan shift 8 of 8 chains; layout check 6 of 8 (channel 8.088 um against 8.1 um, trunk on M4 and M5) | run 012, `2518017` |

`signoff/pending` lists every open item with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, 8,192-wide rows | 1,024 cycles a row | 1,024 | run 005, `45190d8` |
| 512-wide rows | stated in the specification | 81 cycles a row | run 005, `45190d8` |
| Testbench on the RTL | every run passes | 14 of 14 bench items | run 007, `ca8ac06` |
| Coverage | 90% of lines and branches | top 100% and 99.3%, lane 100% and 98.8% | `616c30e`; top passes again in run 007 |
| Mutants caught | 26 of 30 and 14 of 20 | passes | run 007, `ca8ac06` |
| Gate simulation, synthesized top | every run from every start | every run passes from every start | `7cd6e80` (run 007 failed: the bench's sinks took beats before the reset acted) |
| Gate simulation, routed lane | every run from every start | 22 of 22 items | run 008 netlist, rerun on `7cd6e80` |
| Control outputs known after reset | every case | 3 of 3 | `2d0cdc3` |
| Lane-bus latency of every lane | equal in all lanes | 4 cycles in and 4 out in all eight lanes | `tests/lane_bus`, `616c30e` |
| Scan shift through every chain | every chain | 10 of 10 chains on the placed databases (`b096e83`); the routed lane's 2 of 2 | `tests/scan`, run 012 for the lane |
| Lane size | 78,000 logic cells (1.5 x 52,000) | 98,762 | synthesis of `2d0cdc3` |
| Top size | 48,000 logic cells (1.5 x 32,000) | 48,151 (52,873 cells) | synthesis of `2d0cdc3` |
| Lane setup at SS, routed and extracted | met | +23.0 ps (sign-off) | run 014, `548ae40` |
| Lane hold, routed and extracted | met | +9.5 ps at FF (sign-off) | run 014, `548ae40` |
| Lane detailed route | no violations | 0, 694.7 mm of wire; 0 after the ECO's third route attempt | run 014, `548ae40` |
| Lane LVS | clean | passes (sign-off's metal trace; ASAP7 has no LVS deck) | run 014, `548ae40` |
| Lane layout check | every item | 5 of 5 (utilization 50.0%, nothing above M6) | run 012, `ffa87ce` |
| Lane outline at 54% utilization | RTL freeze | 194.4 x 216.27 um, 53.9% at the floorplan | `2d0cdc3` |
| Die | from the lane outline | 837.0 x 441.18 um (369,268 um2) | `2d0cdc3` |
| Clock insertion, corner pin to any sink | 600 ps (700 ps behind the divider) | lane alone 231 to 576 ps; with the top's trunk about 1.1 ns (lane pins at 649 ps against 420) | runs 006, 009 |
| Clock skew across both levels | 100 ps | top registers within 25 ps of the lanes' mean (the trunk stage's estimate); lane alone 345 ps over corners and sinks | runs 006, 009 |
| SLVT share | at most 28% of cells | lane 27.0% at placement | run 012, `ffa87ce` |
| Top global-route overflow | none | 0, with the channel kept free of logic (7,830 in run 007's trial route) | run 009, `74f6635` |
| Top pin access | every pin | every lane pin reached with the south row 12 nm higher; about 1,200 route violations left at its M6 pins | run 009, `74f6635` |
| Lane power on the sustained workload | stated in the specification | 85.6 mW a lane | run 014, `548ae40` |
| Lane IR drop | 0.5% share | 0.478% | run 014, `548ae40` |
| Lane rtl check | every register matches the RTL | fails on run 008's netlist; passes on the next netlist, synthesized with the array-mapping hook | run 010 |
| Top detailed route | no violations | 0 after 25 passes, 758 mm of wire; 0 after the slow-corner ECO's route | run 012, `2518017` |
| Top detailed route, run 013 | no violations | 0 after 25 passes (37,167 after the first), 771 mm of wire | run 013, `cd556b4` |
| Top global-route overflow, run 013 | none | 0 (1,794 with clock nets kept to M6 and M7; 451 with the array-keeping synthesis) | run 013, `cd556b4` |
| Top global route, run 014 | no overflow, timing nearly met | overflow 0, 904.8 mm; setup -65.9 ps at SS after repair | run 014, `548ae40` |
| Top detailed route, run 014 | no violations | 0 after 22 passes (36,703 after the first), 773.5 mm of wire | run 014, `548ae40` |
| Top scan shift | every chain | 8 of 8 chains on the routed top | run 012, `tests/scan` |
| Flat timing across both levels (SS, functional) | setup and hold met, budgets | run 012's top: setup -110.76 ps, hold -40.50 ps, insertion 1,078 ps (AXI 943 ps), flat skew 407 ps | run 013, `flow/flat_timing.sh` |
| IR drop, power, DRC, LVS of the top | specification | not judged: no top sign-off run has finished | runs 012, 013 |

## What is closed and what is open

Closed:
- The specification, the interface document, the design review table and the
  per-partition budgets (`doc/`), with the RTL freeze declared.
- The bit-exact Python reference model and its tests (`model/`, `tests/model`).
- The whole RTL at full size (`rtl/`), with unit benches for the arithmetic,
  the sequenced units, the clocking and registers, the lane and the top.
- The self-checking top-level testbench (`tb/`, eleven runs), coverage in CI,
  and the four-state reset simulation (`tests/reset_x`).
- The flow's stages at both levels from synthesis to GDS and the lane's views
  for the top (one Liberty view a corner, each in a session of its own),
  `make signoff` and `make handoff`. The lane has run through every stage;
  `make signoff` and `make handoff` have not run end to end.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation (`tests/scan`, passed on the placed databases), lane-bus latency
  (`tests/lane_bus`, passed), the routed layout check (`flow/check_layout.py`)
  and flat timing across both levels with the clock budgets
  (`flow/flat_timing.sh`). The layout check passes the routed lane; flat
  timing has not run, since the top is not routed.
- The top's floorplan puts the mirrored south row's M4 lane pins on the
  top's tracks and keeps the channel free of logic, and its clock stage
  (`flow/top_clock.tcl`) lays the planned trunk and balances the top's
  registers against the lanes' mean arrival (run 009).
- The lane's two unread inputs carry written reasons, and the bench's sinks
  wait for the power-on reset to act, as the interface document now states.
- Run 013: `make signoff` runs the lane's sign-off beside the top's flow,
  the top's sign-off only after its flow, and drops a failed level's
  results; the top's tree, hold repair and routes use the routed lane's
  views; the GDS stream finds the lane's LEF (run 012's DEF streamed again
  places all eight lanes where the database has them); the flat-timing
  check counts drivers without loads apart and was seen to fail on a lane
  SPEF with one net in twenty dropped.
- Run 014: both levels rebuilt from committed files alone, in an empty
  build folder on a new machine; the lane's figures came back within a few
  picoseconds of run 012's (setup +23.0 against +30.1 ps, the same IR drop,
  power and wire), and `make signoff` no longer runs a failed lane stage
  twice side by side.
- Run 012: the lane's IR drop and clock-pin slew; the top's detailed route
  without violations, its ECO stage and abutment wires, and its
  equivalence (lane scan inputs held at 0 in the functional comparison),
  structure (reasons for the two constant AXI response bits), parasitics
  and gatesim checks.

Open:
- The top's ECO and sign-off: run 014's top was in its slow-corner ECO at
  this landing (flow of `548ae40`), so no top sign-off run has finished and
  the top has no verdict; its DRC, IR drop, power and LVS are not judged on
  any run. The ECO's route now retries a net left in pieces (DRT-0206) and a
  net left unrouted, and keeps new cells off the die's edge; on run 013's
  database the slow-corner ECO's route was clean in its fourth attempt (a
  run whose logs were lost with the old machine), and the top's fast-corner
  ECO session has never run to its end.
- The top's timing and slew, as run 012 measured them: setup -125.5 ps at
  SS, hold -59.0 ps at FF and -36.0 ps at TT, 33 slew violations. Run 013
  balances the tree against the routed lane's views (the tree-stage views
  overstated the lane's clock-to-output by about 160 ps) and bounds the
  resets from the pin in both modes, which removes the shift-mode hold miss
  of `axi_aresetn` and the reset bound that counted from the mean arrival.
  Still standing: the output port's clock gates are clocked about 400 ps
  before the registers' mean, from which input budgets count.
- The top's clocks: clock-pin slew up to 367.5 ps and port registers up to
  130.5 ps from the mean at the stream ports (run 012). Run 013 splits the
  leaves wider than 40 um; at its global route the split leaves' feed net
  had 368.7 ps of slew and the AXI clock multiplexer's inputs 652 ps, for
  the ECO's clock-net repair.
- The top's clock trunk is routed on M4 and M5, not on M6 and M7 as
  planned: keeping every clock net that drives no register to M6 and M7
  overflowed M7 at global route (run 013), and the router has no layer
  range for single nets.
- The top's IR drop: 7.0% on VDD at the channel's top rail (removed in run
  013) and 2.7% on VSS against 1.5% (run 012); away from that rail, run
  012's drop map still reaches 2.86% at the lanes' supply terminals and
  1.9% in the column and the strip, so the grid above M7 needed more metal:
  since `062e934` M8 and M9 are a dense mesh (1.8 um straps at 8.1 and
  8.0 um) fed at the tile's points every 40 um, not yet through sign-off.
- The top's LVS and routing items of run 012 (the mirrored lanes misplaced
  in the GDS, four rail shorts with the north lanes' obstructions): causes
  fixed in run 013 (the stream's LEF paths, the channel's top row), not yet
  judged.
- The top's rtl check: 160 registers of `u_row_stats.store` differ from
  the RTL while the final netlist equals the synthesized one; with the
  lane's array-keeping script the top overflowed at global route in that
  unit's region (run 013), so the script is not used there.
- Flat timing across both levels: run on run 012's top at SS in functional
  mode only (setup -110.76 ps, hold -40.50 ps, insertion 1,078 ps against
  600 ps, flat skew 407 ps against 100 ps).
- The lane's port registers lie up to 58.2 ps from the mean clock arrival
  against 55.5 ps (run 012).
- The clock budgets at both levels: the lane's registers at 403 ps against
  170 ps (run 012), and the top's flops at about 1.1 ns against 600 ps.
- The lane is 97,759 logic cells against 78,000, and the top 48,151 against
  48,000.
- `make signoff` from an empty build folder (run 014): the lane ran end to
  end to its sign-off; the top was routed and in its ECO at this landing,
  so the top's sign-off, the own checks on the top, flat timing and the
  hand-off views were not reached in this run.
- The split of wide clock gates (run 014's trial, -37.8 ps against -65.9 ps
  at global route) is not in the flow: the copies' test-enable nets need
  buffering (877.5 ps of slew).

Noticed and not changed:
- The mask hash's last round cancels its own sum of words 0 and 3 in the
  fold, so 23 of its last stage's flip-flops reach no output (run 010). The
  reference model defines the hash this way, and the RTL matches it.
- `flow/cts.tcl` still holds its own copy of `centre_leaf_drivers`, which
  `flow/clock_leaves.tcl` also holds; it goes when the lane's tree next
  runs, since editing that shared file now would rebuild both levels.
- `flow/lane_views.tcl` estimates the tree-stage views' clock wires with the
  platform's default resistance (no `set_wire_rc -clock -layer M5`); the
  top no longer uses those views.
- `make signoff` ran the lane's sign-off three times on the same lane
  database in run 013, once for each start.
- The lane's detailed placement does not repeat byte for byte at a fixed
  thread count: run again at six threads from the same netlist, it mirrored
  one cell more (0.5 um of HPWL), so every later stage ran again (run 014).
  A make with another `NUM_CORES` in the same build folder reruns every
  stage it reaches, which is how that rerun came about.
- The floorplan check (`make top-check`) fails two items on every top since
  run 009, both from the south row's 12 nm lift that puts its M4 pins on
  the tracks: the south lanes stand off the core's south edge and the
  middle channel is 8.088 um against 8.1 um.

## Running it

You need the tools of the ASAP7 open flow as installed on this machine:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the sign-off
command `signoff`, which is the project's judge.

The test command is:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the lane, the lane flow through detailed
placement with the floorplan check, and `signoff run --early` on the placed
lane and the top's netlist. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both levels to GDS, runs `signoff` on the lane
beside the top's flow and then on the top (at `SIGNOFF_TOP_JOBS`, 6 by
default, with nothing beside it), drops the final database, GDS and reports
of a level whose flow fails, runs the own checks (four-state reset, lane-bus latency, scan
shift, layout, flat timing), and ends with `flow/verdict.py`, which prints each
level's verdict and fails unless every level is signed off. It takes several
hours on six threads. `make handoff` collects the GDS, LEF, Liberty, netlists,
SPEF and SDC of both levels in `build/handoff`. A stage reruns only when the
content of its inputs changes (`make lane-cts`, `make lane-route`, `make
top-place`, `make top-eco`, `make top-abutment` and so on); keep `NUM_CORES` the same for every make that shares
stages, since it is one of those inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, lane bus, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file; `lnu_tables_pkg.sv` is generated by `model/tables.py` |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/cases/` | the top-level testbench and its vectors, generated by `tests/cases/generate.py` |
| `tests/` | model tests, unit benches, the lane and top benches, the four-state reset simulation, scan shift and lane-bus checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings, the own Tcl and Python stages and checks |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, the top's supply feed points (generated by `flow/power_sources.tcl`) and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
