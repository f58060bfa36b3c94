The top with its wide clock gates split before the tree
=======================================================

Run 015's top failed slack, electrical and clocks at the stream ports:
their clock gates each drive 256 to 290 registers along the west edge, so
the tree builder reaches each gate early and stretches its leaves. Run
014's trial had split those gates before the tree and left their
test-enable nets unbuffered. This run takes the top from its placed
database (run 014's, copied into a build folder of its own with the routed
lane and its views) through the tree, hold, routes, both ECO sessions,
abutment wires and GDS with the flow of ``ec13f97``, at six threads and
eight for the detailed route and ECOs, beside run 015's sign-off and own
checks.

What changed, in ``flow/top_clock.tcl`` and ``flow/clock_leaves.tcl``:

* Each clock gate whose registers spread over more than 60 um (half
  perimeter of their pins) is split into copies along the longer side, each
  over a group of them at its centroid, with the gate's own clock, enable
  and test-enable nets. 25 gates got 109 copies.
* The copies' enable and test-enable nets are then repaired with both test
  inputs free (``repair_design`` found 33 slew violations and inserted 84
  buffers in 33 nets), since the test enable is held by case analysis in
  both modes and no later repair sees it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014 (``548ae40``)
     - This run (``ec13f97``)
     - Minutes
   * - clock tree
     - 119 leaves split, 139 leaf buffers
     - 27 leaves split, 31 leaf buffers, 35 gates sized up; lanes' mean
       1,077.0 ps and top registers 1,077.5 ps at SS; setup -255.2 ps
       before repair, met after
     - 6.3
   * - hold, fast then slow
     - 15,607 and 604 buffers at FF, 2 at SS; setup -241.1 ps after
     - 11,687 and 584 buffers at FF, 2 at SS; setup -106.7 ps after
     - 4.4 and 3.2
   * - global route and repair
     - overflow 0, 904.8 mm; setup -309.5 ps before repair, -65.9 ps
       after; clock pins up to 507.0 ps of slew left
     - overflow 0, 893.8 mm; setup -140.9 ps before repair, -6.6 ps after
       (TNS -28.5 ps); three data pins over 320 ps left (415.5 ps at
       ``u_stats/g_lane[0].g_word[3].word[0]``), no clock pin
     - 23.8
   * - detailed route
     - 36,703 violations after the first pass, 0 after 22; 773.5 mm
     - 35,748 after the first pass, 0 after the last; 760.4 mm
     - 48.4
   * - ECO, slow corner
     - setup -61.0 ps extracted, -56.1 ps after; 118 cells
     - extracted: setup -75.5 ps and hold -7.9 ps at SS, slews up to
       433.6 ps at ``u_feed`` inputs; 67 buffers and 5 resized for slew
       (-32.6 ps), 23 resized and 1 buffer for setup (+1.2 ps), 10 hold
       buffers (+12.4 ps); no clock driver needed repair; 96 new or
       resized cells. Route: attempt 1 stopped on DRT-1231, attempt 2 on
       DRT-0206 (``res_in_data[30]``), attempt 3 clean
     - 36.4
   * - ECO, fast corner
     - hold -108.6 ps extracted; 2,522 hold buffers, 30,571 nets rerouted
     - hold -19.8 ps extracted; 196 and 124 hold buffers, +10.0 ps after;
       601 new or resized cells, 12,871 nets rerouted. Route: attempts 1
       and 2 stopped on DRT-1231, attempt 3 clean
     - 67.2

.. image:: pictures/top_final_016.png

*The top after its ECO (run 016), M2 to M5: the column's logic, the
channel's trunk and spurs, the eight lanes as their abstracts.*

Sign-off, timing checks only
----------------------------

The whole sign-off run takes about two hours at this size, most of it in
drc, so this run ran ``signoff run signoff/lnu.toml --only
slack,electrical,clocks -j 6`` with an output folder of its own (SIGNOFF
PARTIAL by design: the other checks did not run on this layout).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 015
     - This run
   * - slack
     - 23 of 30: setup -129.6 ps at SS; hold -137.6 ps at FF, -120.7 ps
       at TT, -90.9 ps at SS, in both modes
     - 29 of 30: setup -34.7 ps at SS in the functional mode, 6 of 27,564
       endpoints (122.8 ps in all), from ``u_rows/alloc_seq[0]`` to the
       enables of the broadcast unit's gate copies
       (``u_broadcast/g_set[1].u_gate/u_cell_split3`` the worst). Hold met
       at every corner in both modes
   * - electrical
     - 7 of 13: 8 pins at SS, 4 at TT and FF (leaf buffers' inputs up to
       0.594 ns)
     - 11 of 13: 4 pins at SS in both modes, outputs in ``u_feed`` (up to
       0.355 ns); none at TT or FF
   * - clocks
     - 8 of 13: port registers up to 190.2 ps from the mean at SS,
       clock-pin slew up to 118.1 ps at TT
     - 11 of 13: port registers within 55.5 ps of the mean at every
       corner (run 015: 136 over at SS). Clock-pin slew up to 208.75 ps at
       TT against 60 ps at 327 of 11,797 pins, in both modes; the worst,
       ``u_outport/g_slot[6].res_half[9]``, hangs on a leaf net of 8
       registers spanning 215 um (``clknet_2_2__leaf_u_outport/g_slot[6].slot_clock_split2``,
       a BUFx12 under one of the gate copies), which the split of leaves
       wider than 40 um did not catch. Why the tree builder made that leaf
       was not traced

The worst setup path has no hold buffer: it runs from ``u_rows`` through
the broadcast unit's enable logic to an AND4x2 that drives the enables of
four gate copies (26.0 fF, 150 ps of slew). The slow-corner ECO had timed
it at +1.2 ps after its repair, with the nets it changed unannotated
(EST-0027); the fast-corner ECO and both reroutes came after it. Which of
these moved the path by 36 ps was not traced. The ECO's figures after its
own edits are estimates, and a second round on the extracted result is
what would see such misses.

The drc, ir, lvs and routing checks were not run on this layout. Its
floorplan and power grid are run 015's, so its IR drop and the south row's
DRC markers are expected to be as there; that is not measured.

What this run shows
-------------------

* Splitting the wide gates removes the hold misses and the port
  registers' clock offset, and leaves a quarter of run 015's setup miss.
* It makes the clock-pin slew worse (327 pins over 60 ps at TT against 5):
  some leaves under the gate copies span far wider than the 40 um that
  the leaf split is meant to allow. That is the first thing to read in
  the next run of the tree.
* The setup miss that is left is one the ECO reported as met after its
  own repair; the ECO needs a second round on the extracted result.
