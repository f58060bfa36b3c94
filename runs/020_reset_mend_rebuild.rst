The divider through every reset, and both levels rebuilt on a new machine
=========================================================================

One session on a new machine (15 cores, 48 GB), whose build folder started
empty. The top's RTL changed at ``b0d6faf``: the clock divider keeps running
through every reset and is cleared for one cycle two cycles after a joint
reset ends, and ``STATUS.READY`` is a register loaded with ``IDLE``. The
lane's RTL is that of ``2d0cdc3``. Both levels were built from committed
files: the lane with ``make lane-views NUM_CORES=6`` and its sign-off, the
top with ``make top-final NUM_CORES=6`` (see below for the make's
arguments).

The RTL change
--------------

The divider was held cleared while both synchronized resets were asserted,
so ``clk_axi`` stopped in a joint reset, power-on included. The AXI domain
resets synchronously on ``clk_axi``, so its readies, ``BVALID`` and
``RVALID`` kept their values through the reset, and a response that was
waiting completed at the first ``clk_axi`` edge after the release;
``axi_phase`` was high in every cycle of the clear. ``READY`` came from the
``drained`` register while ``IDLE`` was loaded from it one cycle later, so a
``STATUS`` read in that cycle returned 0x21 with nothing in flight.

A free-running divider cannot start from a known value in a four-state
simulation while both pins stay low, so the divider is cleared for one cycle
two cycles after the joint reset ends (``joint_reset_2 & ~joint_reset_1``),
which also gives ``clk_axi`` a known phase after every joint reset: its
first rising edge after the release is the fifth rising edge of ``clk``.
``axi_phase`` is registered from the divider's next value and that clear,
and the hold that keeps the AXI domain in reset for four ``clk_axi`` edges
starts from the delayed joint reset, so it never acts before the AXI pin's
own synchronizer (third ``clk_axi`` edge).

The bench run ``joint_reset`` (``9657cec``) checks the AXI outputs in every
cycle of two joint resets with a write and a read response waiting,
``axi_phase`` in every cycle from power-on, and ``STATUS`` at every phase
around ``READY``'s rise after 24 core resets. On the RTL before the change:

::

   ERROR cycle 9 (10000 ps): axi_phase high in two cycles in a row
   ERROR cycle 477 (530000 ps): awready wready arready bvalid rvalid 11011, 6 cycles after a joint reset began, expected low
   ERROR cycle 492 (547000 ps): response completed (bvalid 1 rvalid 1) on clk edge 1 after the joint reset
   ERROR cycle 502 (558000 ps): AXI domain answered 11 cycles after the joint reset, expected 13

and with only the ``STATUS`` change undone:

::

   ERROR cycle 1748 (1943000 ps): STATUS reads 00000020 20 cycles after a core reset, READY set and IDLE clear with no row in flight

It passes on ``b0d6faf``, and so do the other eleven runs, the four-state
reset simulation (3 of 3) and the clocking unit bench (19 of 19 in Icarus
and with eight Verilator seeds), whose power-on and power-cycle tests
checked the stopped divider and now check the running one (``2497e40``).
The three checks were first written as three runs; sign-off's bench takes
at most 12 runs, and its design check failed on 14, so they were merged.
Sign-off's function checks on the top (``--only
lock,design,bench,coverage,mutants``): 5 of 5 pass.

The lane
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 105,833 cells
     - 4.0
   * - floorplan to detailed placement
     - as before
     - 5.5
   * - clock tree
     - 
     - 6.2
   * - global route
     - overflow 0
     - 15.4
   * - detailed route
     - 0 violations
     - 35.8
   * - ECO
     - 174 clock cells above late subtrees swapped to SLVT, 200 new or
       resized cells, 178 hold buffers; route clean at the first attempt,
       695.5 mm
     - 26.5
   * - GDS and views
     - one timing view a corner, each in a session of its own
     - 4.3

Sign-off (``signoff run signoff/lnu_lane.toml -j 6``, 37 minutes):

::

   SIGNOFF OPEN lnu_lane (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 017
     - Run 018 (trial)
     - Run 020
   * - setup, SS
     - +23.5 ps
     - +21.4 ps
     - +26.4 ps
   * - hold, FF
     - +8.9 ps
     - +9.4 ps
     - +9.5 ps
   * - port registers from the mean (limit 55.5 ps)
     - 59.2 ps
     - 37.7 ps
     - 34.2 ps
   * - clock insertion and skew, SS
     - 403 ps, 141 ps
     - 401.7 ps, 116.6 ps
     - 399.8 ps, 116.2 ps
   * - clock-pin slew, TT
     - 47.8 ps
     - 48.1 ps
     - 47.9 ps
   * - IR drop
     - 0.478%
     - 0.478%
     - 0.478%
   * - DRC (88 of 440 windows)
     - 0
     - 0
     - 0
   * - power
     - 85.6 mW
     - 
     - 85.7 mW

The scan shift passes 2 of 2 chains on the routed lane, the lane-bus check
33 of 33 items, and the layout check 5 of 5 (SLVT 25.8% of 115,393 cells).

A make with another thread count
--------------------------------

While the lane's global route ran, ``make top-check NUM_CORES=4`` and
``make top-timing NUM_CORES=4`` were started to read the placed top. Their
prerequisites reach the lane's placement, and a change of ``NUM_CORES``
reruns every stage it reaches, so they rebuilt the lane's floorplan to
detailed placement at four threads. The lane's make had already read its
six-thread placement, so its tree, routes, ECO and views were not touched.
Later, ``make top-final`` and ``make signoff-lane``, started together, both
rebuilt the lane's placement at six threads side by side; both were
stopped, and ``make lane-place NUM_CORES=6`` alone gave a database that
differs from the one that the lane's tree read (the lane's placement does
not repeat byte for byte, run 014). Rebuilding the lane's back end would
have cost 85 minutes, so the top was built with ``make top-final
NUM_CORES=6 -o lane-views -o lane-final`` and the lane's sign-off was run
directly. The lane's abstract for the top's floorplan comes from the last
placement; its pins and outline are those of the routed lane's LEF, which
was compared with it.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 53,074 cells (run 017: 52,873)
     - 1.4
   * - floorplan to detailed placement
     - setup -20.4 ps at SS with ideal clocks; floorplan check 39 of 41,
       failing the two items of the south row's 12 nm lift, as in every run
       since 009
     - 4.5 to place
   * - clock tree
     - 34 trunk nets under the 0.16 um rule; setup met after repair
     - 7.5
   * - hold, fast then slow
     - 10,267 and 729 hold buffers at FF, 1 at SS (run 019: 13,539, 608
       and 1); setup -205.1 ps at SS after them
     - 5.4 and 4.4
   * - global route
     - overflow 0, 932.8 mm (run 019: 897.9 mm); setup -213.7 ps at SS
       before repair and -33.5 ps after (run 019: -102.7 and -5.9 ps);
       26 pins left over 320 ps, most in ``u_outport``
     - 27.1
   * - detailed route
     - 30,899 violations after the first pass, 0 after 21 passes; 800.9 mm
     - 50.7
   * - ECO, slow corner, first session
     - port registers: 117 early and 9 late by more than 55.5 ps, the worst
       118.6 ps from the mean of 900.2 ps; 341 of 1,715 clock cells above
       early subtrees swapped to RVT (17 above a clock's source kept), then
       38 early, the worst 86.5 ps from the mean of 906.5 ps; 57 slew
       violations repaired with 70 buffers, 41 pins left over 300 ps by
       the extracted repair; setup -18.1 ps against the 40 ps margin before
       repair and -13.0 ps after (4 endpoints, the stream gates'
       enables); 18 hold buffers; 159 new or resized cells, 367 Vt swaps
       in place; route clean at the first attempt
     - 31.4
   * - ECO, fast corner
     - 2 signal pins over 300 ps on the extracted wires, 0 after one
       BUFx24 for 2 far pins; hold -32.2 ps at FF before repair at 1,435
       endpoints (the clock-cell swap of the first session slows the early
       subtrees), 2,611 and then 70 hold buffers; 2,682 new or resized cells
       (227 moved off the die's edge), 5,300 nets to reroute; route attempt
       1 stopped on DRT-1231 (``u_row_stats/u_second_add/u_increment_high/
       _72_/B``), attempt 2 with 36 more nets' wires dropped was clean
     - 52.8

.. image:: pictures/top_route_020.png

*The top after detailed routing (run 020), M2 to M5: the west column's
logic and ports, the channel's routing, and the eight lanes as their
abstracts.*

The second slow-corner ECO session was running when the machine was
replaced, and the build folder went with it: the run ends here. Run 021
builds both levels again from committed files.

What was not run
----------------

The top's second slow-corner ECO session did not finish, so no GDS of
the top was made; its sign-off, its own checks (scan shift, top layout,
flat timing), ``make top-views`` and ``make handoff`` did not run.
``flow/top_views.tcl`` ran once on the top's global-route database (in a
scratch folder): its abstract LEF holds the 1,450 pins and the supply pins,
and its slow-corner model has arcs for every port but the AXI4-Lite ones,
since ``clk_axi`` is a clock generated inside the block, which
``write_timing_model`` does not model. ``flow/top_sdc.tcl`` ran once on the
placed top. The lane's flow and sign-off were not repeated after the
placement mix-up above.
