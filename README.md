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

![Top level after its ECOs](runs/pictures/top_final_017.png)

*The top after both ECOs and the abutment wires (run 017, flow of commit
`9ea06ae`, ECOs of `96bbe6c`), M2 to M5: the west column's logic and ports,
the channel's routing, and the eight lanes as their abstracts.*

**Status: not signed off.** The RTL is frozen at commit `2d0cdc3`. The
figures below come from runs 014 to 019, each named with its commit; the
newest are run 017 (`runs/017_south_gap.rst`), run 018
(`runs/018_late_subtrees.rst`, trials in build folders of their own) and
run 019 (`runs/019_port_skew_eco.rst`: the top's DRC, the lane rebuilt,
and the top's flow changed from its floorplan on).

- Lane: run 017 (lane flow of `548ae40`) is SIGNOFF OPEN, open on size and
  on the port registers' offset from the mean clock arrival (59.2 ps
  against 55.5 ps); setup +23.5 ps at SS, hold +8.9 ps at FF, IR drop
  0.478%, DRC 0, LVS clean. `96bbe6c` swaps the clock cells above the late
  clock subtrees to their SLVT twins in the lane's ECO. Run 018 ran that
  ECO, the views and sign-off on a copy of run 017's lane: every measured
  clocks item passed (port registers within 37.7 ps of the mean at SS),
  setup +21.4 ps, hold +9.4 ps, DRC 0, and the run failed only on the
  pending row that the fix made stale, now removed; it stayed open on size.
  Run 019 rebuilt the lane in the main build folder with that flow: its
  database, netlist, DEF and views are byte for byte run 018's trial lane,
  so that sign-off stands for it (not run again); its scan chains pass the
  shift simulation (2 of 2).
- Top: run 017 (flow of `9ea06ae`, its ECOs with `96bbe6c`'s `eco.tcl`)
  reached GDS: detailed route with no violation, both ECOs routed at the
  first attempt. Sign-off ran 14 of its checks, the layout and timing
  ones; drc, rtl, gatesim, crossings, the SDC checks and the function
  checks did not run, since the DRC deck alone could not have ended within
  the session on this machine: SIGNOFF FAIL
  on ir only because its pending row was stale (1.28% on VDD and 1.42% on
  VSS against 1.5%, run 015: 1.56% and 1.64%; the row is removed), and
  open on slack (setup -93.6 ps at SS at 7 gate-copy enables, hold met
  everywhere), clocks (clock-pin slew 34.8 ps at TT against 60 ps, run
  016: 208.75 ps; port registers 68.6 ps from the mean at SS against
  55.5 ps) and electrical (10 pins at SS, 11 at FF over 0.32 ns); LVS,
  routing, equivalence, power and the rest of what ran passed. Run 019 ran
  the DRC on run 017's final layout (756 of 3,780 windows, 199 minutes):
  the south row's sides are clean, and 2 markers of M6.W.3 remain at one
  0.144 um M6 jog of a clock trunk net drawn 64 nm wide by the trunk's
  double-width rule (`e6370eb` sets that rule to 0.16 um on M6 and M7).
  Its scan shift passes 8 of 8 chains with run 019's lane.
- Top, run 019 (flow of `e6370eb`, from the floorplan): the lane's views
  now carry the kit's 320 ps transition limit on every input
  (`95a5d47`), since run 018's top reached 29 lane inputs over it at SS
  (`scan_en` of every lane up to 1,198 ps), which neither level's
  sign-off judged; the top's tree-stage database of `95a5d47` has none over
  it. The
  first slow-corner ECO session now slows the early port registers'
  clock subtrees (`eb8ab43`; 68.6 ps to 39.4 ps from the mean at SS in a
  trial without routing) and all ECO sessions repair slew on the
  extracted wires (`3d78a7d`). When this was written it had passed its tree stage (37 trunk nets
  under the new rule), hold repair (13,539 hold buffers at FF, 608 and
  then 1 at SS; run 017: 13,626, 608 and 1) and global route (overflow 0,
  897.9 mm; setup -102.7 ps at SS before repair and -5.9 ps after, run
  017: -106.6 and -31.9 ps). Its detailed route was started and then
  stopped at the end of the session; the next `make top-final` starts it
  again from the global-route database.
- CI (`.ci/run` on a clean clone with an empty HOME) passed on `f55072b`
  in 53 min 13 s, on `4a67686` in 62 min 33 s and on `c14a1ec` in
  65 min 52 s, each with exit status 0. It passed again on `e6370eb` (the lane's views with input
  limits, whose abstract the early check reads, and the top's new ECO and
  tree scripts) in 69 min 35 s, exit status 0; the commits after it change
  records and a comment in `flow/top_eco.tcl`, which `make ci` does not
  read.

## Verdict by level

| Level | Verdict | Failing items by class | Run, commit |
|---|---|---|---|
| `lnu_lane` | SIGNOFF OPEN | open: size 97,759 cells against 78,000; clocks: port registers up to 59.2 ps from the mean arrival against 55.5 ps (131 of 672). Passes: 27 checks, among them slack (setup +23.5 ps, hold +8.9 ps), electrical, ir (0.478% against 0.5%), clock-pin slew (47.8 ps against 60 ps), rtl, equiv, drc (88 of 440 windows), lvs, gatesim, mutants, power (85.6 mW); runs 014 and 015 gave the same verdict. Run 018 (lane ECO of `96bbe6c`, on a copy of run 017's lane): clocks pass every measured item (port registers 37.7 ps from the mean at SS, 32.9 ps at TT, 31.3 ps at FF; clock-pin slew 48.1 ps); SIGNOFF FAIL only on the pending row lnu_lane:clocks, which nothing failed under any more and which is removed; open: size; setup +21.4 ps, hold +9.4 ps, IR 0.478%, DRC 0 | run 017, lane flow of `548ae40`; run 018, `96bbe6c` |
| `lnu` | SIGNOFF FAIL | failed: drc (on 756 of 3,780 windows, 550 markers each of M1.W.1, M2.W.1, LIG.W.1, LIG.LISD.OV.1, 1,100 of V1.S.2, 17 of FIN.S.1, at the south row's west and east sides), record (no row in `runs/signoff.csv`), lvs and routing (only their pending rows, now removed: every measured item passed). Open: slack (setup -129.6 ps at SS, 3 endpoints at the stream ports' clock gates; hold -137.6 ps at FF, -120.7 ps at TT, -90.9 ps at SS in both modes on `u_res_port`'s scan chain); electrical (8 pins over 0.32 ns at SS, 4 at TT and FF); clocks (port registers up to 190.2 ps from the mean against 55.5 ps, clock-pin slew 118.1 ps against 60 ps at 5 pins); ir (1.559% VDD, 1.635% VSS against 1.5%); rtl (160 registers of `u_row_stats.store`); size (48,151 against 48,000); levels (the lane is OPEN). Passes: lock, placement, design, structure, grid, crossings, equiv, macros, bench, parasitics, corners, coverage, gatesim, power (701.65 mW), mutants, exceptions, constrained, sdc, goals. Own checks: reset 3 of 3, lane-bus latency 33 of 33, scan shift 10 of 10 chains, lane layout 5 of 5; failed: top layout 6 of 8 (channel 8.088 um, trunk on M4 and M5), flat timing (setup -244.09 ps at SS, insertion 1,158.5 ps, flat skew 478.3 ps). Run 016 (`ec13f97`, timing checks only): setup -34.7 ps at SS (6 endpoints), hold met, 4 slew misses at SS, clocks: port registers within 55.5 ps of the mean at every corner; clock-pin slew up to 208.75 ps at TT against 60 ps at 327 of 11,797 pins. Run 017 (`9ea06ae`, ECOs of `96bbe6c`; sign-off of placement, structure, equiv, grid, macros, parasitics, electrical, power, slack, corners, ir, lvs, clocks and routing only): FAIL on ir only through its stale pending row (1.28% VDD, 1.42% VSS, now removed); open: slack (setup -93.6 ps at SS, 7 endpoints, hold met at every corner), clocks (port registers 68.6 ps from the mean at SS, 85 of 1,359; clock-pin slew 34.8 ps at TT, none over 60 ps), electrical (10 pins at SS, 11 at FF); passed: the other ten; drc and the rest not run. Run 019, drc alone on run 017's layout (756 of 3,780 windows): FAIL on 2 markers of M6.W.3 at one trunk jog; the south row's sides clean | run 015, `f6c4c25` (flow of `548ae40`); run 017; run 019 |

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
| Lane setup at SS, routed and extracted | met | +23.5 ps (sign-off; run 014: +23.0 ps) | run 017, `548ae40` |
| Lane hold, routed and extracted | met | +8.9 ps at FF (sign-off; run 014: +9.5 ps) | run 017, `548ae40` |
| Lane port registers from the mean clock arrival | 55.5 ps at every corner | run 017: 59.2 ps at SS (131 of 672 over); run 018 trial with the lane ECO of `96bbe6c`: 37.7 ps at SS, 32.9 ps at TT, 31.3 ps at FF (run 019's main-build lane is byte for byte that lane) | runs 017 and 018 |
| Top port registers from the mean clock arrival | 55.5 ps at every corner | run 017: 68.6 ps at SS (85 of 1,359 over), 51.4 ps at TT, 42.3 ps at FF; trial of `eb8ab43`'s swap on run 018's second-ECO database, no routing: 39.4 ps at SS | run 017; run 019 trial |
| Slew at the lanes' inputs | 320 ps (the kit's) | run 018's second-ECO top: 29 over at SS, up to 1,198 ps (`u_lane7/scan_en`); run 019's tree-stage database (flow of `95a5d47`, before the trunk rule changed): none over | run 019, scratch timing |
| Lane detailed route | no violations | 0, 694.6 mm of wire; 0 after the ECO's first route attempt (run 014: third) | run 017, `548ae40` |
| Lane LVS | clean | passes (sign-off's metal trace; ASAP7 has no LVS deck) | runs 014 and 017, `548ae40` |
| Lane layout check | every item | 5 of 5 (utilization 50.0%, nothing above M6) | run 015 (lane of run 014, `548ae40`) |
| Top layout check | every item | 6 of 8: the middle channel 8.088 um against 8.1 um, the trunk on M4 and M5 instead of M6 and M7 | run 015, `548ae40` |
| Lane outline at 54% utilization | RTL freeze | 194.4 x 216.27 um, 53.9% at the floorplan | `2d0cdc3` |
| Die | from the lane outline | 837.0 x 441.18 um (369,268 um2) | `2d0cdc3` |
| Clock insertion, corner pin to any sink | 600 ps (700 ps behind the divider) | flat, run 015: 1,158.5 ps at SS, 919.7 ps at TT, 784.5 ps at FF (AXI 936.3 ps at SS) | run 015, `flow/flat_timing.sh` |
| Clock skew across both levels | 100 ps | flat, run 015: 478.3 ps at SS, 392.7 ps at TT, 346.0 ps at FF | run 015, `flow/flat_timing.sh` |
| SLVT share | at most 28% of cells | lane 25.7% of 115,459 cells, top 20.0% of 76,871 cells, routed | run 015, `548ae40` |
| Top global-route overflow | none | 0, with the channel kept free of logic (7,830 in run 007's trial route) | run 009, `74f6635` |
| Top pin access | every pin | every lane pin reached with the south row 12 nm higher; about 1,200 route violations left at its M6 pins | run 009, `74f6635` |
| Lane power on the sustained workload | stated in the specification | 85.6 mW a lane | runs 014 and 017, `548ae40` |
| Lane IR drop | 0.5% share | 0.478% | runs 014 and 017, `548ae40` |
| Lane rtl check | every register matches the RTL | fails on run 008's netlist; passes on the next netlist, synthesized with the array-mapping hook | run 010 |
| Top detailed route | no violations | 0 after 25 passes, 758 mm of wire; 0 after the slow-corner ECO's route | run 012, `2518017` |
| Top detailed route, run 013 | no violations | 0 after 25 passes (37,167 after the first), 771 mm of wire | run 013, `cd556b4` |
| Top global-route overflow, run 013 | none | 0 (1,794 with clock nets kept to M6 and M7; 451 with the array-keeping synthesis) | run 013, `cd556b4` |
| Top global route, run 014 | no overflow, timing nearly met | overflow 0, 904.8 mm; setup -65.9 ps at SS after repair | run 014, `548ae40` |
| Top detailed route, run 014 | no violations | 0 after 22 passes (36,703 after the first), 773.5 mm of wire | run 014, `548ae40` |
| Top scan shift | every chain | 8 of 8 chains on the routed top (run 015); 8 of 8 on run 017's routed top with run 019's routed lane, whose own 2 chains pass too | runs 015 and 019, `tests/scan` |
| Flat timing across both levels, every corner and mode | setup and hold met, budgets | run 015: setup -244.09 ps at SS, -14.05 ps at TT, +109.80 ps at FF; hold -90.88, -120.72, -137.64 ps (both modes) | run 015, `flow/flat_timing.sh` |
| Top global route, run 016 (gates split) | no overflow, timing nearly met | overflow 0, 893.8 mm; setup -6.6 ps at SS after repair | run 016, `ec13f97` |
| Top detailed route, runs 015 and 016 | no violations | 0 after the ECOs' third route attempts (780.5 mm in run 015); run 016: 0 after the last pass (35,748 after the first), 760.4 mm | runs 015, 016 |
| Top setup and hold, sign-off | met | run 015: setup -129.6 ps at SS, hold -137.6 ps at FF; run 016: setup -34.7 ps at SS (6 endpoints), hold met at every corner and mode; run 017: setup -93.6 ps at SS (7 endpoints, gate-copy enables), hold met (+3.0 ps at FF) | run 015 `548ae40`, run 016 `ec13f97`, run 017 `9ea06ae` |
| Top global route, run 017 (rows short of the south row, M7 at 5.4 um over the lanes) | no overflow, timing nearly met | overflow 0, 898.0 mm; setup -106.6 ps at SS before repair and -31.9 ps after | run 017, `9ea06ae` |
| Top global route, run 019 (lane inputs limited, trunk rule 0.16 um) | no overflow, timing nearly met | overflow 0, 897.9 mm; setup -102.7 ps at SS before repair and -5.9 ps after | run 019, `e6370eb` |
| Top detailed route and ECOs, run 017 | no violations | 0 after 21 passes (36,083 after the first), 763.5 mm; both ECO routes clean at the first attempt; 766.8 mm at sign-off | run 017, `9ea06ae`, ECOs of `96bbe6c` |
| Top clock-pin slew at TT | 60 ps | run 016 sign-off: 208.75 ps at 327 pins; run 017 sign-off: 34.8 ps, no pin over (tree and global route: worst 29.9 and 34.6 ps) | runs 016 and 017 |
| Top IR drop | 1.5% share | run 017: 1.28% (VDD, 8.94 mV), 1.42% (VSS, 9.92 mV); run 015: 1.559% and 1.635%, at the lanes' supply terminals | run 017, `22e3136` grid |
| Top power on the sustained workload | stated in the specification | 701.7 mW in run 017 (701.65 mW in run 015; each lane at 85.64 mW of its own run) | runs 015 and 017 |
| Top DRC | no violation | run 015: 3 of 9 items on 756 of 3,780 windows, markers at the mirrored south row's sides only; run 019 on run 017's layout: 3 of 4 items, 2 markers of M6.W.3 at one M6 jog of a trunk net, none at the south row's sides | run 015, `548ae40`; run 019 on run 017 (`9ea06ae`) |
| Top LVS | clean | passes (metal traced to the cells' and lanes' pins) | runs 015 and 017 |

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
  `make signoff` and `make handoff`. `make signoff` has run end to end
  (runs 014 and 015); `make handoff` has not run.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation (`tests/scan`, passed on the placed databases), lane-bus latency
  (`tests/lane_bus`, passed), the routed layout check (`flow/check_layout.py`)
  and flat timing across both levels with the clock budgets
  (`flow/flat_timing.sh`). All ran on run 015's routed levels: scan shift
  10 of 10 chains, lane-bus latency 33 of 33, the layout check 5 of 5 on
  the lane and 6 of 8 on the top, flat timing on all three corners in both modes (failed: see Open).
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
- Run 015: `make signoff` from an empty build folder ran end to end over
  two sessions (runs 014 and 015): both levels to GDS, both sign-off runs,
  the own checks and the verdict. The top's LVS and routing pass, its IR
  drop fell from 7.0% to 1.6% with the dense M8 and M9 mesh, and the scan
  shift passes all 8 chains of the routed top.
- Run 016: the wide clock gates split before the tree (`ec13f97`), with
  their enable and test-enable nets repaired; the top's hold is met at every
  corner and mode by sign-off's slack check.
- Run 017: the lane rebuilt from committed files on a new machine and
  signed off as before (OPEN on size and clocks only); the top's floorplan
  keeps its rows and rails 0.216 um from the south row's sides, its grid
  lays M7 at 5.4 um over the lanes, and its tree no longer leaves leaves
  wide behind the tree builder's dummy loads, with global route at no
  overflow. In its second session the top reached GDS, and sign-off read
  its IR drop within 1.5% (1.28% and 1.42%) and its clock-pin slew at
  34.8 ps, no pin over 60 ps.
- Run 018: the lane ECO of `96bbe6c` brings the lane's port registers
  within 37.7 ps of the mean arrival (55.5 ps allowed), by sign-off on a
  copy of run 017's lane; the ECOs keep cells that only change Vt in
  place, with their wires.
- Run 019: the lane rebuilt in the main build folder, byte for byte run
  018's trial lane; the top's DRC at the south row's sides clean on run
  017's layout; the lane's views limit the slew at its inputs, and the
  top's tree-stage database meets that limit at every lane input.
- Run 012: the lane's IR drop and clock-pin slew; the top's detailed route
  without violations, its ECO stage and abutment wires, and its
  equivalence (lane scan inputs held at 0 in the functional comparison),
  structure (reasons for the two constant AXI response bits), parasitics
  and gatesim checks.

Open:
- The top's DRC (run 015): markers on every sampled window along the
  mirrored south row's west and east sides (x 54.0 and 831.6 um), where the
  top's 1,604 row-end tap cells abut the lanes' edge cells with rails and
  fins 12 nm off, since the south row is raised 12 nm to put its M4 pins on
  track. A lift of 0.54 um keeps the pins on track and the row grid, but
  narrows the channel to 7.56 um (8.1 um planned) or grows the die past its
  area goal; a gap between the top's rows and rails and the south row's
  sides is the other way. Run 017 (`22e3136`) takes the second: the 1,604
  rows beside those sides and their rails stop 0.216 um short of them. Run
  017's top reached GDS, and run 019 ran the DRC on it (756 windows): no
  marker at the south row's sides; 2 markers of M6.W.3 at one M6 jog of
  the trunk net `clknet_divider_delay6`, 64 nm wide under the trunk's
  double-width rule, where the deck bars even multiples of 32 nm.
  `e6370eb` sets the rule to 0.16 um on M6 and M7; no top with it has
  been routed or checked yet.
- The top's timing: run 015 setup -129.6 ps at SS and hold -137.6 ps at
  FF; run 016 (`ec13f97`, the wide clock gates split) setup -34.7 ps at SS
  at six enables of the broadcast unit's gate copies and hold met, by
  sign-off's timing checks alone. The ECO times the nets that it changes
  without wires, and its fast-corner session does not time the slow
  corner, so a miss can appear after it; a second ECO round on the
  extracted result is the next step. `9331012` raises the slow-corner
  ECO's setup margin from 10 to 40 ps to cover the first. Run 017's global
  route left -31.9 ps at SS after repair, and its sign-off -93.6 ps at SS
  (7 endpoints) from `u_rows/reduce_row[0]` to the enable of
  `u_broadcast/g_set[0]`'s third gate copy, clocked 300.7 ps before the
  launching register; hold met everywhere. The slow-corner ECO read
  -4.6 ps by its own timing, and its routed result, extracted, -94.7 ps on
  the same path, before the fast-corner ECO ran. A second slow-corner round
  on the final database (run 018, in a folder of its own) changed 14 cells
  and, routed and extracted again, read +3.4 ps at SS and hold +2.9 ps at
  FF by a scratch timing script, and sign-off's slack check on that
  database passed all 30 items (setup +13.5 ps at SS, hold +2.9 ps at FF);
  `make top-eco` runs that round after the fast-corner one since
  `4a67686`, and no top built by make with it has been through sign-off.
- The top's slew (run 016: 4 pins in `u_feed` at SS, up to 0.355 ns) and
  clocks (run 015: port registers up to 190.2 ps from the mean, clock-pin
  slew 118.1 ps at TT; run 017's sign-off: clock-pin slew 34.8 ps at TT, none over 60 ps, electrical 10 pins at SS and 11 at FF over 0.32 ns, and port registers up to 68.6 ps from the mean at SS against 55.5 ps (85 of 1,359, the worst `u_sum_port/data[254]` early), within it at TT and FF; run 016: port registers within 55.5 ps of the mean at every corner; clock-pin slew up to 208.75 ps at TT against 60 ps at 327 of 11,797 pins, the worst `u_outport/g_slot[6].res_half[9]` on a leaf of 8 registers spanning 215 um under a gate copy, a leaf that the 40 um leaf split did not catch; not traced further). Run 017 traced it on a trial tree: the tree builder's dummy loads kept those leaves from being split and their buffers from being moved to their registers (`54c1787`, `9ea06ae` mend both); its tree and global route have no register clock pin over 60 ps at TT, not yet read by sign-off.
- The top's clock trunk is routed on M4 and M5, not on M6 and M7 as
  planned: keeping every clock net that drives no register to M6 and M7
  overflowed M7 at global route (run 013), and the router has no layer
  range for single nets.
- The top's rtl check: 160 registers of `u_row_stats.store` differ from
  the RTL while the final netlist equals the synthesized one; with the
  lane's array-keeping script the top overflowed at global route in that
  unit's region (run 013), so the script is not used there. Run 018: with
  that script the rtl check passes on the top's synthesized netlist, but a
  trial global route reads 319 overflows in the row statistics unit's
  region against 37 without it, and padding the unit's cells does not
  help; a `[[retimed]]` entry for the array instead left 42 random-run
  differences in `u_core_config.u_derive`, not traced.
- The top's record row: no top sign-off run has been made with `--record`.
- Run 016 has not been through the full sign-off (drc, ir, lvs, routing,
  power and the rest), nor through the own checks and flat timing; its
  floorplan and grid are run 015's. Run 017's top reached GDS; its
  sign-off left out drc, rtl, gatesim, crossings, the SDC checks and the
  function checks, and its own checks and flat timing have not run.
- Flat timing across both levels on run 015: setup -244.09 ps at SS at the same stream gate enable, hold -137.64 ps at FF, clock insertion 1,158.5 ps at SS against 600 ps (AXI 936.3 ps against 700 ps), flat skew 478.3 ps against 100 ps.
- The top is being rebuilt from its floorplan with the flow of
  `e6370eb` (lane views with input limits, trunk rule at 0.16 um, the
  ECO's early-subtree swap and extracted slew repair); none of the new
  top's stages after the tree has been judged by sign-off, and the
  early-subtree swap and the slew repair have run only in trials without
  routing. The lane's sign-off was not run again in the main build
  folder, since the lane is byte for byte run 018's trial lane.
- The clock budgets at both levels: the lane's registers at 403 ps against
  170 ps (401.7 ps with 116.6 ps of skew in run 018's trial), and the top's
  flops at about 1.1 ns against 600 ps.
- The lane is 97,759 logic cells against 78,000, and the top 48,151 against
  48,000.
- `make handoff` has not run.

Noticed and not changed:
- Run 017's top detailed route left its last violations (263 after the
  16th pass) at the die's west edge on M3 and M4, between the west ports'
  wires and the VSS via stacks that join the M5 strap at x 0.3 um to the
  rails; the router cleared them by its 21st pass. Moving that strap off
  the edge would rebuild the top from its grid.
- The slow-corner ECO's own timing of the top read 90 ps better than its
  extracted result on the same path (-4.6 against -94.7 ps), where run
  016's read 36 ps better. Not traced beyond that.
- `make scan-check` on run 017's final databases was stopped by its
  30-minute time-out while Verilator built the top (1,580 s), so the scan
  shift of run 017 has not run; run 015's passed 10 of 10 chains. The top
  layout check on run 017's final database passed 6 of 8 items, failing
  the same two as run 015 (channel 8.088 um, trunk on M4 and M5); SLVT is
  20.9% of 74,250 cells.
- At FF, sign-off reads 11 scan-enable pins of `u_row_stats.store`
  registers over 0.32 ns of slew. Traced in run 019: one net behind a
  BUFx24 whose output switches in 21.7 ps while the far pins see 329 ps,
  293 ps before the last ECO's reroute; the ECO's `repair_design`
  repaired no net there, since it times the nets that it would change
  without wires. `3d78a7d` repairs on the extracted timing instead.
- OpenSTA's incremental update keeps a generated clock's source latency
  from before a clock cell is swapped or resized (run 019: the AXI clock
  at 760.1 ps where a full update read 808.5 ps, and a hold miss of
  14.3 ps unseen by the repair); the top ECO now invalidates every delay
  after its clock changes. Whether this also explains the slow-corner
  ECO's 90 ps estimate error of run 017 was not traced.
- The placement stage's repair frees only the scan enable, so the test
  enable's nets to the lanes stayed at 2.0 to 4.3 ns by placement
  estimates until the tree stage's repair (run 019); editing
  `flow/detail_place.tcl` would rebuild the lane too.
- The lane ECO of run 019 repeated run 018's three route attempts line
  for line.
- `flow/top_eco.tcl` now holds its own copies of `port_registers` and
  `clock_input`, which `flow/lane_eco.tcl` also holds, and a walk up the
  clock tree like the lane's `speed_late_subtrees`; moving them into
  `flow/eco.tcl` would run the lane's ECO again.
- The top ECO's extracted slew repair reads its violators from the text
  of `report_check_types`; a line that its pattern does not match is
  skipped, not repaired (sign-off judges the result either way).
- The lane ECO of run 018 needed three route attempts (DRT-1231 on 9
  pins, then 13 nets left unrouted), 108 minutes beside the top's detailed
  route; run 017's lane ECO routed at the first.
- Two comments written in this run's flow are wrong, and editing them would
  run the top again from its grid or its tree: `flow/top_pdn.tcl` says
  half of the lanes' M7 straps fall on the core grid's, while pdngen drops
  the core grid's M7 over the lanes and lays all of them from the lanes'
  grid (run 017's record says so); and the comment over
  `dummies_to_drivers` in `flow/clock_leaves.tcl` puts the worst trial
  leaf's dummy 54 um off, where that dummy stood beside its buffer and the
  buffer stood 40 um from its registers (69 other dummies did stand 10 to
  59 um off). That file's header comment also has one overlong line.
- The machine of run 017 ran every stage 2.4 to 2.7 times slower than
  that of runs 014 to 016 (the lane's global route 35.5 minutes against
  13.2, its detailed route 72.4 against 28.3), so `make signoff` from an
  empty build folder no longer fits in one session there.
- Every ECO route of runs 015 and 016 needed three attempts, the first two
  stopped on a pin without access point (DRT-1231) or an input port net
  left in pieces (DRT-0206: `norm_out_data[56]`, `res_in_data[30]`), each
  retry costing 10 to 20 minutes. The retry loop mends them; why port nets break was not traced.
- The ECO reroutes the nets of every cell beside a changed one: 2,524
  changed cells in run 015's fast-corner session meant 18,118 neighbours
  and 30,571 nets (83 minutes).
- The comment in `flow/eco.tcl` says "new cells" where the code moves new
  and resized cells, as its log line says; editing it would run both
  levels' ECO stages again.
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
