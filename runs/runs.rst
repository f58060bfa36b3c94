Runs
====

Each run that decided something has a record in this folder. Slack is setup at
the slow corner with ideal clocks and placement parasitics; hold is the
worst hold slack before any clock tree or hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001_first_synthesis`
     - ``cd42819``, ``aaa1ab2``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,093 lane, 7,115 top
   * - :doc:`002_lane_area`
     - ``1f850b1``
     - lane
     - synthesis
     - +156 (no wires)
     - 
     - 
     - 
     - 
     - 104,159 cells
   * - :doc:`003_lane_placement`
     - ``9b1d456``
     - lane
     - detailed placement
     - -131.8
     - -20,887
     - 
     - 
     - 
     - 17,487
   * - :doc:`003_lane_placement`
     - ``8bdf3b5``
     - lane
     - detailed placement
     - -40.5
     - -222
     - -13.9
     - 8.7 (GPL estimate)
     - not run
     - 15,370
   * - :doc:`004_top_placement`
     - ``1f850b1``
     - top
     - global route (trial)
     - -190.7
     - -10,003
     - -0.6
     - 4,534
     - not run
     - 7,115 (lanes as macros)
   * - :doc:`005_function_signoff`
     - ``9b1d456``, ``45190d8``
     - top
     - RTL function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`004_top_placement`
     - ``a8f2323``
     - top
     - detailed placement
     - -186.7 (-1.5 without axi_aresetn)
     - -374
     - -0.7
     - not run
     - not run
     - 7,477 (lanes as macros)
   * - :doc:`004_top_placement`
     - ``693e803``
     - top
     - detailed placement
     - -1.5
     - -1.5
     - -0.7
     - not run
     - not run
     - 7,477 (lanes as macros)
   * - :doc:`006_lane_clock_tree`
     - ``64a9eaf``
     - lane
     - clock tree and repair
     - 0.0
     - 0.0
     - 0.0 (-124.7 before repair)
     - 
     - 
     - 4,275 hold buffers
   * - :doc:`007_top_clock_tree`
     - ``64a9eaf`` and later
     - top
     - clock tree, trial global route
     - -554.3
     - -2,463
     - -507.8 (not repaired)
     - 7,830 (trial, 5 iterations)
     - not run
     - 7,477 (lanes as macros)
   * - :doc:`008_lane_route`
     - ``6d28652``
     - lane
     - detailed route, GDS, views, sign-off
     - -6.4 (extracted, SS)
     - -0.018
     - -9.0 (extracted, FF)
     - 0
     - 0 (router), LVS clean
     - 15,374 (117,530 cells)
   * - :doc:`009_top_route`
     - ``74f6635``
     - top
     - detailed route, stopped after ten passes
     - -74.8 (global route, after repair)
     - -241.6
     - -367.5 (both corners in one session)
     - 0
     - 1,359 (router, pass 10)
     - 72,950 cells after the tree
   * - :doc:`010_lane_second_pass`
     - ``74f6635`` with the hook and a density of 0.55
     - lane
     - detailed route, stopped in the second pass
     - -1.0 (global route, after repair)
     - -1.0
     - 0.0 (after the tree's repair)
     - 0
     - 35,681 (router, pass 1)
     - 115,845 cells at global route
   * - :doc:`011_both_levels`
     - ``44cc748``
     - lane
     - ECO, GDS, views, sign-off
     - +30.3 (extracted, SS)
     - 0
     - +6.0 (extracted, FF)
     - 0
     - 0 (router and deck on 88 of 440 windows), LVS clean
     - 15,357 (116,133 cells)
   * - :doc:`011_both_levels`
     - ``90d2273``
     - top
     - detailed route, GDS, partial sign-off
     - -146.7 (extracted, SS)
     - 
     - -246.1 (extracted, SS)
     - 0
     - 18 (router, pass 30)
     - 
   * - :doc:`012_eco_stages`
     - ``ffa87ce``
     - lane
     - ECO, GDS, views, sign-off
     - +30.1 (extracted, SS)
     - 0
     - +9.9 (extracted, FF)
     - 0
     - 0 (router and deck on 88 of 440 windows), LVS clean
     - 15,211 (115,517 cells)
   * - :doc:`012_eco_stages`
     - ``2518017``
     - top
     - slow-corner ECO, GDS, sign-off (drc and others still running at the landing)
     - -125.5 (extracted, SS)
     - 
     - -59.0 (extracted, FF)
     - 0
     - 0 (router); 4 VDD shorts in the routing check
     - 
   * - :doc:`013_make_signoff`
     - ``cd556b4``
     - top
     - make signoff: tree against the routed lane's views, detailed route; slow-corner ECO route failed
     - -64.0 (extracted, SS, before the ECO)
     - 
     - -11.6 (extracted, SS, before the ECO)
     - 0
     - 0 (router)
     - 
   * - :doc:`014_clean_build`
     - ``548ae40``
     - lane
     - make signoff from an empty build folder: every stage, views, sign-off (SIGNOFF OPEN)
     - +23.0 (extracted, SS)
     - 0
     - +9.5 (extracted, FF)
     - 0
     - 0 (router and deck on 88 of 440 windows), LVS clean
     - 15,206 (115,459 cells)
   * - :doc:`014_clean_build`
     - ``548ae40``
     - top
     - make signoff from an empty build folder: detailed route (0 violations, 773.5 mm); slow-corner ECO running at the landing
     - -65.9 (global route, SS, after repair)
     - -102.3
     - 
     - 0
     - 0 (router)
     - 
   * - :doc:`015_top_signoff`
     - ``f6c4c25`` (flow of ``548ae40``)
     - top
     - make signoff taken up from run 014's stamps: fast-corner ECO, GDS, sign-off (SIGNOFF FAIL), own checks, flat timing
     - -129.6 (sign-off, SS)
     - -220.2
     - -137.6 (sign-off, FF)
     - 0
     - 0 (router); DRC markers at the south row's sides (756 of 3,780 windows); LVS clean
     - 10,570 (sign-off)
   * - :doc:`016_split_gates`
     - ``ec13f97``
     - top
     - clock gates split before the tree: tree, hold, routes, both ECOs, GDS; sign-off's slack, electrical and clocks only
     - -34.7 (sign-off, SS)
     - -122.8
     - met (sign-off, every corner)
     - 0
     - 0 (router); deck not run
     - 
   * - :doc:`017_south_gap`
     - ``548ae40`` (lane flow)
     - lane
     - from an empty build folder on a new machine: synthesis to views and sign-off (SIGNOFF OPEN: size, clocks)
     - +23.5 (sign-off, SS)
     - 
     - +8.9 (sign-off, FF)
     - 0
     - 0 (88 of 440 windows)
     - 
   * - :doc:`017_south_gap`
     - ``9ea06ae``
     - top
     - rows short of the south row's sides, M7 at 5.4 um over the lanes, dummy loads off the leaves: placement to global route in one session; detailed route, both ECOs (flow of ``96bbe6c``) and GDS in the next; sign-off without drc and a few other checks
     - -31.9 (global route, SS, after repair); -4.6 (slow ECO)
     - -70.5
     - +10.0 (fast ECO, FF)
     - 0
     - 0 (router); deck not run
     - 
   * - :doc:`018_late_subtrees`
     - ``96bbe6c``
     - lane
     - a copy of run 017's lane: ECO with the late subtrees' SLVT swap, views and sign-off (FAIL only on the pending row that it made stale; open: size)
     - +21.4 (sign-off, SS)
     - 
     - +9.4 (sign-off, FF)
     - 0
     - 0 (88 of 440 windows)
     - 15,204
   * - :doc:`018_late_subtrees`
     - ``0a69b75`` with the array-keeping script
     - top
     - synthesis, rtl check, placement and trial global route in a folder of their own
     - 
     - 
     - 
     - 319 (trial route; run 017's placement 37)
     - 
     - 
   * - :doc:`019_port_skew_eco`
     - ``96bbe6c`` (lane flow)
     - lane
     - ECO, GDS and views in the main build folder, byte for byte run 018's trial lane (its sign-off stands for it; not run again); scan shift 2 of 2 chains
     - +21.4 (run 018's sign-off, SS)
     - 
     - +9.4 (run 018's sign-off, FF)
     - 0
     - 0 (run 018, 88 of 440 windows)
     - 
   * - :doc:`019_port_skew_eco`
     - run 017's top (``9ea06ae``, ECOs of ``96bbe6c``)
     - top
     - DRC of run 017's final layout in a folder of its own; scan shift 8 of 8 chains with run 019's lane
     - 
     - 
     - 
     - 
     - 2 (M6.W.3 at one trunk jog; 756 of 3,780 windows)
     - 
   * - :doc:`019_port_skew_eco`
     - ``e6370eb``
     - top
     - from the floorplan (lane views with input limits) and the tree (trunk rule at 0.16 um on M6 and M7) through global route; detailed route running at the landing
     - -5.9 (global route, SS, after repair)
     - -16.4
     - 
     - 0
     - 
     - 
   * - :doc:`020_reset_mend_rebuild`
     - ``2d0cdc3`` RTL, lane flow of ``96bbe6c``
     - lane
     - rebuilt from an empty build folder on a new machine; sign-off OPEN on size alone; scan shift 2 of 2, layout check 5 of 5
     - +26.4 (sign-off, SS)
     - 
     - +9.5 (sign-off, FF)
     - 0
     - 0 (88 of 440 windows)
     - 15,202
   * - :doc:`020_reset_mend_rebuild`
     - ``b0d6faf`` RTL, flow of ``e6370eb``, ECOs of ``a9f3f4c``
     - top
     - from synthesis through detailed route (0 violations, 800.9 mm) and two of the three ECO sessions; the machine was replaced during the third, so no GDS or sign-off
     - -33.5 (global route, SS, after repair)
     - -284.5
     - 
     - 0
     - 
     - 
   * - :doc:`021_new_machine_signoff`
     - ``2d0cdc3`` RTL, lane flow of ``96bbe6c``
     - lane
     - rebuilt again on a new machine; sign-off OPEN on size alone (28 passed, record 17 of 17); scan shift 2 of 2, lane-bus 33 of 33, layout check 5 of 5
     - +24.8 (sign-off, SS)
     - 
     - +9.0 (sign-off, FF)
     - 0
     - 0 (88 of 440 windows)
     - 15,204
   * - :doc:`021_new_machine_signoff`
     - ``b0d6faf`` RTL, flow of ``bd1c2c7``
     - top
     - through GDS: detailed route clean after 21 passes (801.3 mm), three ECO sessions, abutment wires; layout check 6 of 8 (the two known items); sign-off FAIL (electrical and record on stale pending rows only; open size, rtl, slack, clocks, levels; drc not run)
     - -83.9 (sign-off, SS)
     - -308.2
     - +7.3 (sign-off, FF)
     - 0
     - 
     - 
   * - :doc:`022_top_last_eco`
     - ``b0d6faf`` RTL, run 021's stages, ``flow/top_eco_last.tcl``
     - top
     - a last ECO session on run 021's routed top (8 enable cells copied ahead of the hold buffers, 6 clock stages and 7 hold cells at early port registers; route clean at the first attempt), abutment wires, GDS; sign-off: every timing, clock, electrical, IR, routing and LVS item passes; open size, rtl, levels
     - +14.0 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - 
     - 10,402
