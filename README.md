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

![Top level after its last ECO session](runs/pictures/top_final_022.png)

*The top after its last ECO session (run 022, RTL of `b0d6faf`), cell
outlines and M2 to M5 as KLayout draws them at this scale: the west
column's logic and ports, the middle channel, and the eight lanes as their
abstracts.*

**Status: not signed off.** The lane's figures come from run 021
(`runs/021_new_machine_signoff.rst`) and the top's from run 022
(`runs/022_top_last_eco.rst`) unless a row names another run. Run 021
built both levels again from committed files in an empty build folder on a
new machine, with the top's RTL of `b0d6faf` (the clock divider runs
through every reset, and `STATUS.READY` loads with `IDLE`), the lane's RTL
of `2d0cdc3`, which the outlines are derived from, and the flow of
`bd1c2c7`. Run 022 added a last ECO session to the top
(`flow/top_eco_last.tcl`) on run 021's routed top and signed it off again.

- Lane (lane flow of `96bbe6c`): SIGNOFF OPEN, open on size alone
  (97,759 logic cells against 78,000, an estimate that is never padded or
  cut). 28 checks pass, among them slack (setup +24.8 ps at SS, hold
  +9.0 ps at FF), clocks (port registers within 37.4 ps of the mean
  arrival, clock-pin slew 49.4 ps at TT), ir (0.478%), drc (88 of 440
  windows), lvs, rtl, equiv, gatesim, mutants and record; power 85.7 mW
  on the sustained workload. Scan shift 2 of 2 chains, lane-bus check 33
  of 33, layout check 5 of 5.
- Top, through GDS: global route with no overflow (933.4 mm, setup
  -233.4 ps at SS before repair and -48.1 ps after); detailed route with
  no violation after 21 passes (801.3 mm); the first slow-corner ECO
  session (port registers within 72.2 ps of the mean and setup -22.9 ps at
  SS by its own timing, route clean at the fifth attempt); the fast-corner
  ECO session (1,280 hold buffers, hold +10.0 ps at FF by its own timing,
  route clean at the first attempt); the second slow-corner ECO session
  (setup -91.7 ps at SS with the fast-corner hold buffers in, -56.6 ps
  after its repair at 9 stream gate-copy enables); abutment wires and
  GDS. Run 021's top signed off FAIL: setup -83.9 ps at SS at those
  enables, two port registers 73.1 and 65.7 ps early at SS.
- Top, run 022: a last ECO session (`flow/top_eco_last.tcl`) gave the
  stream ports' gate enables logic of their own ahead of the nine hold
  buffers on `res_out_ready` and `norm_out_ready` (8 cells copied), and five
  early port registers BUFx2 clock stages (6) with 7 hold cells; route
  clean at the first attempt. Sign-off (every check but drc): SIGNOFF
  PARTIAL, 25 checks passed, open size (48,288 logic cells against
  48,000), rtl (160 registers of `u_row_stats.store`) and levels (the
  lane's size), drc in a run of its own on the same database (the deck
  item passes on 756 of 3,780 windows and the GDS equals the database; its
  only failure was the stale pending row of run 019's markers, removed
  since).
  Every timing, clock,
  electrical, IR, routing and LVS item passes: setup +14.0 ps at SS, hold
  +7.2 ps at FF, port registers within 46.5 ps of the mean at SS, clock-pin
  slew 35.0 ps at TT, IR 1.28% and 1.42%, power 702.7 mW. Scan shift 11 of
  11 (top 8 of 8 chains), top layout check 6 of 8 (the two known items),
  `make top-views` and `make handoff` ran on the final database.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `59d4218` in
  33 min 52 s and on `a373055` in about 39 min 30 s, exit status 0 both
  times; the commits since run 022 change documents and records only (the
  minimum `rst_n` pulse among them), so the run figures above stand.

## Verdict by level

| Level | Verdict | Items that fail or stay open | Run, commit |
|---|---|---|---|
| `lnu_lane` | SIGNOFF OPEN | open: size (97,759 logic cells against 78,000). 28 checks pass: slack (setup +24.8 ps at SS, hold +9.0 ps at FF), clocks (port registers within 37.4 ps of the mean, clock-pin slew 49.4 ps at TT), electrical, ir (0.478% against 0.5%), drc (88 of 440 windows), lvs, routing, rtl, equiv, structure, crossings, bench, coverage, mutants, gatesim, power (85.7 mW), record and the rest | run 021, lane flow of `96bbe6c` |
| `lnu` | SIGNOFF PARTIAL (every check but drc); drc in a run of its own passes but for a stale pending row, removed since | open: size (48,288 logic cells against 48,000), rtl (160 registers of `u_row_stats.store`), levels (the lane's size). 25 checks pass: every timing item (setup +14.0 ps at SS, hold +7.2 ps at FF), every clock item (port registers within 46.5 ps of the mean at SS, clock-pin slew 35.0 ps at TT), electrical, ir (1.28% VDD, 1.42% VSS against 1.5%), lvs, routing, equiv, structure, crossings, bench, coverage, mutants, gatesim, power (702.7 mW) and the rest; record not applicable (it wrote the figures) | run 022, flow of `e404e53` |

`signoff/pending` lists every open item with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, 8,192-wide rows | 1,024 cycles a row | 1,024 (sign-off bench of the lane) | run 021 |
| Narrow rows | the longer of 81 cycles and W/8 | 81 cycles a row at W = 512 (sign-off bench of the lane) | run 021 |
| Testbench on the RTL | every run passes | 12 of 12 runs; sign-off's bench 15 of 15 items (top), 13 of 13 (lane) | `9657cec` |
| Coverage | 90% of lines and branches | top passes (3 of 3 items, `9657cec`), lane 100% and 98.8% (run 021) | `9657cec`, run 021 |
| Mutants caught | 26 of 30 and 14 of 20 | passes at both levels (top at `9657cec`; lane 86.7%, control 95%, run 021) | `9657cec`, run 021 |
| Joint reset, `axi_phase`, `STATUS` after a core reset | as the interface states | `joint_reset` passes; it fails on the RTL before `b0d6faf` | `9657cec` |
| Control outputs known after reset | every case | 3 of 3 (four-state simulation) | `b0d6faf` |
| Lane-bus latency of every lane | equal in all lanes | 33 of 33 items, 4 cycles in and 4 out | run 021 |
| Scan shift through every chain | every chain | lane 2 of 2 (5,589 and 5,590 flops) and top 8 of 8 (12,654 flops each, through the lanes' chains), with the cell models' check: 11 of 11 (`make scan-check` on run 022's final databases) | run 022 |
| Lane size | 78,000 logic cells (1.5 x 52,000) | 97,759 (105,833 cells) | run 021 |
| Top size | 48,000 logic cells (1.5 x 32,000) | 48,288 logic cells (53,066 from synthesis by sign-off's count) | run 022, `b0d6faf` |
| Lane setup at SS and hold, routed and extracted | met | setup +24.8 ps at SS, hold +9.0 ps at FF | run 021 |
| Lane port registers from the mean clock arrival | 55.5 ps at every corner | 37.4 ps | run 021 |
| Lane clock-pin slew at TT | 60 ps | 49.4 ps | run 021 |
| Lane detailed route | no violations | 0, 694.7 mm; the ECO's route clean at the first attempt | run 021 |
| Lane IR drop | 0.5% share | 0.478% | run 021 |
| Lane DRC and LVS | clean | DRC 0 on 88 of 440 windows; LVS passes (sign-off's metal trace; ASAP7 has no LVS deck) | run 021 |
| Lane power on the sustained workload | stated in the specification | 85.7 mW | run 021 |
| Lane layout check | every item | 5 of 5 (utilization 50.0%, SLVT 25.8% of 115,427 cells, nothing above M6) | run 021 |
| Top floorplan check | every item | 39 of 41: the south lanes off the core's south edge and the middle channel 8.088 um against 8.1 um, both from the south row's 12 nm lift | run 021 |
| Top layout check | every item | 6 of 8: the middle channel 8.088 um against 8.1 um, and the clock trunk on M4 and M5 instead of M6 and M7 (rows 33.3% and column 44.1% full, 805.6 mm routed, nothing above M7) | run 022 |
| Top global route | no overflow, timing nearly met | overflow 0, 933.4 mm; setup -233.4 ps at SS before repair, -48.1 ps after | run 021 |
| Top detailed route | no violations | 0 after 21 passes (30,633 after the first), 801.3 mm | run 021 |
| Top setup and hold, sign-off | met | setup +14.0 ps at SS (`act_in_valid` to a gate enable of `u_act_port`), +165.4 ps at TT, +255.6 ps at FF; hold +14.5 ps at SS, +12.6 ps at TT, +7.2 ps at FF; run 021 before the last ECO session: setup -83.9 ps at SS (9 endpoints) | run 022 |
| Top port registers from the mean clock arrival | 55.5 ps at every corner | 46.5 ps at SS, 36.2 ps at TT, 34.0 ps at FF (run 021: 73.1 ps at SS, 2 over) | run 022 |
| Top clock-pin slew at TT | 60 ps | 35.0 ps | run 022 |
| Top slew and capacitance | Liberty's limits | no pin over; slew up to 0.3028 ns at SS against 0.32 ns | run 022 |
| Top IR drop | 1.5% share | 1.28% (VDD), 1.42% (VSS) | run 022, `22e3136` grid |
| Top DRC | no violation | the deck item passes on 756 of 3,780 windows (the checker's draw; 258 rules run, and 848,676 markers in 18 rules that it does not judge, since stock blocks break them too); GDS equal to the database (run 019 read 2 markers of M6.W.3 on run 017's layout, before the trunk rule of `e6370eb`) | run 022 |
| Top LVS | clean | passes (sign-off's metal trace; ASAP7 has no LVS deck) | run 022 |
| Top power on the sustained workload | stated in the specification | 702.7 mW (each lane counted with its own run's 85.69 mW) | run 022 |
| Die | from the lane outline | 837.0 x 441.18 um (369,268 um2) | `2d0cdc3` |
| Clock insertion, corner pin to any sink | 600 ps (700 ps behind the divider) | flat: 1,089.9 ps at SS, 835.6 ps at TT, 691.4 ps at FF (AXI 895.7 ps at SS); the lanes' registers at 1,040.4 ps on average at SS, the top's at 905.1 ps | run 022, `flow/flat_timing.sh` |
| Clock skew across both levels | 100 ps | flat: 482.0 ps at SS, 363.0 ps at TT, 297.3 ps at FF | run 022, `flow/flat_timing.sh` |
| Flat timing of both levels | met | fails: setup -113.8 ps at SS (`act_in_valid` to a gate enable of `u_act_port`), hold -38.0 ps (func) and -87.4 ps (shift) at SS, -37.1 and -67.0 ps at FF, all at the top's ports, whose delays count from the mean register arrival, 1,025.0 ps flat against the top's own 905.1 ps; paths across the lanes' edges pass (setup +16.8 ps, hold +0.6 ps at SS) | run 022 |
| SLVT share | at most 28% of cells | lane 25.8% of 115,427 cells (run 021); top 21.8% of 72,092 cells (run 022) | runs 021, 022 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of `lnu` | `make top-views` and `make handoff` on run 022's final database and sign-off: GDS, abstract LEF (1,450 pins), a timing model a corner (1,450 pins, 2,170 timing groups, no arcs on the 98 AXI4-Lite channel ports), netlist and DEF, SPEF a corner (the three files are the same, since one set of RC rules serves every corner), each mode's SDC a corner with plain port delays; the lane's views beside them | run 022 |

## What is closed and what is open

Closed:
- The specification, the interface document, the integration notes, the
  design review table and the per-partition budgets (`doc/`).
- The bit-exact Python reference model and its tests (`model/`,
  `tests/model`).
- The whole RTL at full size (`rtl/`), with unit benches for the
  arithmetic, the sequenced units, the clocking and registers, the lane
  and the top. The clock divider keeps running through every reset and is
  cleared for one cycle two cycles after a joint reset ends, so the AXI
  domain's synchronous reset acts in a joint reset, the AXI readies and
  valids are low while it is in reset, and `axi_phase` marks every
  `clk_axi` rising edge; `STATUS.READY` loads on the same edge as `IDLE`
  (`b0d6faf`).
- The self-checking top-level testbench (`tb/`, twelve runs, among them
  `joint_reset`), coverage and mutants in CI, and the four-state reset
  simulation (`tests/reset_x`).
- The flow's stages at both levels from synthesis to GDS, the lane's views
  for the top (one Liberty view a corner, each in a session of its own),
  `make signoff`, `make top-views` and `make handoff`.
- The lane, rebuilt from committed files on a new machine (run 021):
  SIGNOFF OPEN on size alone.
- The top's timing and clocks at sign-off (run 022): setup, hold, output
  and pulse-width items at every corner and mode, port registers within
  55.5 ps of the mean at every corner, clock-pin slew, slew and
  capacitance, IR, routing and LVS all pass; its scan shift, its hand-off
  views and `make handoff` ran on the final database.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation (`tests/scan`), lane-bus latency (`tests/lane_bus`), the routed
  layout check (`flow/check_layout.py`), the four-state reset simulation and
  flat timing across both levels with the clock budgets
  (`flow/flat_timing.sh`).

Open:
- The top's DRC covers 756 of the die's 3,780 windows (the checker's
  draw; 119 minutes at six jobs); the other windows have not been
  read. The top's drc and its other checks ran as two sign-off runs on the
  same database, not as one.
- The top's rtl check: 160 registers of `u_row_stats.store` differ from the
  RTL while the final netlist equals the synthesized one (run 012). With the
  lane's array-keeping script the rtl check passes on the synthesized
  netlist, but the top overflows at global route in the row statistics
  unit's region (runs 013 and 018), so the script is not used there.
- The top's clock trunk runs on M4 and M5, not on M6 and M7 as planned:
  keeping every clock net that drives no register to M6 and M7 overflowed
  M7 at global route (run 013). The top layout check fails on it and on the
  middle channel (8.088 um against 8.1 um).
- The clock budgets at both levels: the lane's registers at 401.8 ps
  against 170 ps (115.8 ps of skew against 40 ps, run 021), and the
  registers at up to 1,089.9 ps from the corner pin against 600 ps, with
  482.0 ps of skew across both levels (flat timing of run 022). Flat timing
  fails with them: the top's port delays count from the mean register
  arrival, which the lanes' later registers move 119.9 ps later in the
  flat design, so the ports miss setup by up to 113.8 ps and hold by up to
  87.4 ps there while the top alone meets both.
- The lane is 97,759 logic cells against 78,000, and the top 48,288
  against 48,000 (run 021); both are estimates, never met by padding or
  cutting.
- The hand-off timing models carry no arcs for the AXI4-Lite ports, since
  `clk_axi` is made inside the block and OpenROAD's model writer takes no
  generated clock; those ports are timed only from the netlist with the
  SDC.

Noticed and not changed:
- On the stream gate enables, sign-off read setup 27.2 ps worse than the
  top ECO's own timing before run 022's session (-83.9 against -56.7 ps)
  and 27.4 ps worse after it at the worst enable (+14.0 against +41.4 ps,
  `u_act_port/u_gate/u_cell_split7/ENA`, which that session did not
  change); the ECO's setup margin of 40 ps covers it with little to spare.
- With both corners loaded, run 022's last ECO session prints
  whole-design slacks that mix the AXI clock's corners (-194.7 ps of hold
  at SS, -323.0 ps at FF, a max slack of 0.0 ps at SS); they are not
  sign-off figures, and sign-off read hold +7.2 ps at FF.
- The hand-off's three SPEF files of each level are the same file, since
  one set of RC rules serves every corner.
- `flow/top_eco_last.tcl` mends the gate enables after the fact, on the
  routed top. The cause lies in the hold repair (`flow/hold.tcl`,
  `flow/top_eco.tcl`), which buffers a port's input net where registers and
  gate enables share it; mending it there would run the top again from its
  hold stage.
- The top ECO's detailed route stopped on DRT-1231 (a pin without access
  point) at four attempts in a row in run 021's first slow-corner session,
  each time at another pin on a net the ECO had not changed, and routed
  clean at the fifth; `flow/eco.tcl` allows six attempts and then fails the
  stage. Changing it would run the lane's ECO again.
- The bench's `core_reset` run still applies a one-cycle `rst_n` pulse,
  which the interface places outside the specification (at least three
  `clk` edges); the run passes.
- The hand-off SDC of the shift mode keeps the constraint file's
  `get_full_name` loop over the inputs, an OpenSTA command.
- OpenSTA's incremental update keeps a generated clock's source latency
  from before a clock cell is swapped or resized (run 019); the top ECO
  invalidates every delay after its clock changes.
- The placement stage's repair frees only the scan enable, so the test
  enable's nets to the lanes stay slow until the tree stage's repair;
  editing `flow/detail_place.tcl` would rebuild the lane too.
- `flow/top_eco.tcl` holds its own copies of `port_registers` and
  `clock_input`, which `flow/lane_eco.tcl` also holds, and
  `flow/top_eco_last.tcl` copies `add_buffer`, `pin_xy` and
  `port_registers` from it and holds variants of its `clock_offsets` (with
  a corner argument) and `report_port_registers` (over both corners), since
  `flow/top_eco.tcl` runs its repairs when read; moving them into
  `flow/eco.tcl` would run the lane's ECO and the top's ECO sessions
  again. The slew repair of `flow/top_eco.tcl` reads its violators from
  the text of `report_check_types`, so a line that its pattern does not
  match is skipped.
- Two comments in the flow are wrong, and editing them would run the top
  again from its grid or its tree: `flow/top_pdn.tcl` says half of the
  lanes' M7 straps fall on the core grid's, while pdngen lays all of them
  from the lanes' grid; the comment over `dummies_to_drivers` in
  `flow/clock_leaves.tcl` puts the worst trial leaf's dummy 54 um off,
  where it stood beside its buffer.
- `flow/cts.tcl` holds its own copy of `centre_leaf_drivers`, which
  `flow/clock_leaves.tcl` also holds.
- The mask hash's last round cancels its own sum of words 0 and 3 in the
  fold, so 23 of its last stage's flip-flops reach no output (run 010). The
  reference model defines the hash this way, and the RTL matches it.
- The lane's detailed placement does not repeat byte for byte at a fixed
  thread count (run 014).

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
hours on six threads. `make top-views` writes the top's abstract LEF, a
timing model a corner and each mode's SDC with plain port delays, and `make
handoff` collects these with the GDS, netlists and SPEF of both levels in
`build/handoff` (the integration notes list the files). A stage reruns only
when the content of its inputs changes (`make lane-cts`, `make lane-route`,
`make top-place`, `make top-eco`, `make top-abutment` and so on). Keep
`NUM_CORES` the same for every make that shares stages, since it is one of
those inputs, and run one make at a time in a build folder. The top's
sign-off takes about 17 GB and each flat-timing session about 19 GB; in run
022 a sign-off beside the top's scan check (Verilator building the
gate-level top) ran out of memory.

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
