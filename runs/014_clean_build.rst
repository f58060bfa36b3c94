Both levels from an empty build folder, with the top's dense supply mesh
========================================================================

The machine that held runs 001 to 013's build folder was replaced, and with
it every database. This run is ``make signoff`` from an empty build folder
on a new machine, with the flow of ``062e934``: six threads, eight for the
detailed routes and ECOs, the top's sign-off at six jobs.

What changed since run 013, each from a run 013 item:

* The ECO's reroute retries a net that the router leaves in pieces
  (DRT-0206) as it retries a pin without access point (DRT-1231): the wires
  of every net on that net's cells and their neighbours are dropped and the
  route repeated, up to six attempts (``bc443e5``). Run 013's slow-corner
  ECO stopped on DRT-0206 at the port net ``sum_in_data[201]``.
* The top's M8 and M9 straps form a dense mesh: 1.8 um at a pitch of 8.1 um
  (M8) and 8.0 um (M9), in place of 1.6 um at 21.6 um and 40 um. The tile
  still feeds the grid at its connection points every 40 um in both
  directions, now on every fifth M9 strap of each net
  (``signoff/lnu.power.toml``, written again by ``make top-power-sources``).
  Run 012's drop map gave 1.9% in the column and 2.9% at the lanes' supply
  terminals against the top's 1.5% share.
* The top's global-route repair keeps 20% of margin on slew and
  capacitance, since run 013's extracted wires gave slews up to 27% above
  the global route's estimate (408 ps at ``output1873/A`` against 320 ps).

ECO retry on run 013's database
-------------------------------

Before the machine was replaced, ``make top-final`` ran the slow-corner ECO
again on run 013's routed top with the flow of ``bc443e5``. Its logs went
with the machine; the figures below are those its log printed, copied at
the time. Extracted: setup -64.0 ps and hold -11.6 ps at SS before the
repair, -58.8 ps and +10.0 ps after, as in run 013. The route needed four
attempts: two stopped on DRT-1231 (the scan inputs of
``u_outport/norm_out_data[57]`` and ``u_outport/aligned[41]``), the third on
DRT-0206 at ``sum_in_data[201]`` (the port net on M4 at x 0 to 0.192 um,
its new hold buffer at x 0.108 um), and the fourth, with that net's wires
and those of 163 more nets dropped, ended with no violation. The stage took
102 min. The fast-corner session that followed died with the machine.

Starts on the new machine
-------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Outcome
   * - first
     - ``062e934``
     - stopped by hand in the lane's detailed route: a ``make top-check
       top-timing`` with ``NUM_CORES=4``, started beside it, ran the lane's
       placement stages again at four threads (the thread count is one of
       each stage's inputs). Run again at six threads, the lane's detailed
       placement mirrored one cell more (34,356 against 34,355 instances,
       0.5 um more HPWL), so the lane's placement does not repeat byte for
       byte even at one thread count, and every later lane stage had to
       run again
   * - second
     - ``062e934``
     - the lane's ECO route left the input port net ``cmd_in_2[75]``
       unrouted with no violation (its hold buffer at x 0.144 um, against
       the die's edge), which the retry loop did not name; the lane's
       sign-off and the top's flow then both ran the failed ECO again, side
       by side on the same files, and the make ended in its verdict with
       every level failed (``548ae40`` mends both)
   * - third
     - ``548ae40``
     - see below

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 105,843 cells (synthesis report)
     - 3.7
   * - clock tree and repair
     - setup met; 3,834 hold buffers
     - 5.6
   * - global route and repair
     - overflow 0; setup -22.6 ps before repair and -5.4 ps after, as in
       run 012
     - 13.2
   * - detailed route
     - 35,700 violations after the first pass, 0 after the last; 694.7 mm
       of wire
     - 28.3
   * - ECO
     - extracted: setup +22.1 ps at SS, hold -11.6 ps at FF before; 246
       hold buffers; setup +22.1 ps and hold +10.0 ps after; no clock pin
       over 50 ps at TT. 266 new or resized cells, 84 of them moved off the
       die's edge, 2,692 neighbours, 5,198 wires removed. Route: attempt 1
       stopped on DRT-1231 (the scan input of
       ``u_pass2/u_normalize/u_weight/sum_row_q[7]``), attempt 2 left
       ``cmd_in_2[75]`` unrouted, attempt 3 with that net's cells' wires
       dropped as well ended with no violation and every net routed
     - 37.2
   * - GDS and views
     - one timing view a corner, each in a session of its own
     - about 4

.. image:: pictures/lane_final_014.png

*The lane after its ECO (run 014), M3 to M6: the ten SRAMs along the north
edge, the logic below them.*

Sign-off, ``signoff run signoff/lnu_lane.toml`` beside the top's flow:

::

   SIGNOFF OPEN lnu_lane (not signed off): 27 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 012
     - This run
   * - setup, SS
     - +30.1 ps
     - +23.0 ps
   * - hold, FF
     - +9.9 ps
     - +9.5 ps
   * - clock-pin slew, TT
     - 48.4 ps
     - 48.0 ps (limit 60 ps)
   * - port registers from the mean, SS
     - 58.2 ps, 109 of 672 over
     - 59.4 ps, 29 of 672 over (limit 55.5 ps; the worst
       ``u_prefetch/g_slot[0].gamma_q[53]`` at 462.2 ps against a mean of
       402.8 ps)
   * - clock insertion and skew, SS
     - 403 ps, 139 ps
     - 403 ps, 142 ps
   * - IR drop
     - 0.478%
     - 0.478% (limit 0.5%)
   * - power on the sustained workload
     - 85.6 mW
     - 85.6 mW
   * - DRC (88 of 440 windows)
     - 0
     - 0
   * - routed wire
     - 695 mm
     - 695 mm

Every other check passed: lock, placement, structure, grid, design, lvs,
electrical, parasitics, slack, corners, rtl, equiv, coverage, macros,
crossings, bench, power, exceptions, constrained, sdc, gatesim, routing,
ir, drc, mutants, goals and record.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 52,873 cells, as in run 013
     - 1.5
   * - placement
     - setup -189.3 ps at SS with ideal clocks and no repair
       (``u_outport/g_stream[1].read_select[4]`` to
       ``u_outport/res_out_data[192]``); the floorplan check passed 39 of
       41 items and failed the two that the south row's 12 nm lift causes
       (the south lanes off the core's south edge, the middle channel
       8.088 um against 8.1 um)
     - 2.9
   * - clock tree
     - as in run 013: 119 leaves split, 139 leaf buffers added, 46 gates
       sized up; top registers -15.4 ps (slow) and -0.1 ps (fast) from the
       lanes' mean; setup met after repair
     - about 7
   * - hold, fast then slow
     - 15,607 and 604 hold buffers at FF, 2 at SS; setup -241.1 ps at SS
       after them
     - 3.6 and 2.9
   * - global route and repair
     - overflow 0, 904.8 mm; setup -309.5 ps before repair and -65.9 ps
       after (run 013: -287.4 and -63.8 ps); 180 slew violations, 56
       cells resized and 231 buffers inserted with the 20% margin; left
       over 320 ps: the AXI clock multiplexer's inputs at 507.0 ps (run
       013: 652 ps), ``clkbuf_split_128/A`` at 399.2 ps, ``u_rows`` inputs
       at 378.6 ps
     - 24.8
   * - detailed route
     - 36,703 violations after the first pass, 0 after 22 passes; 773.5 mm
       of wire (run 013: 37,167, 0 after 25, 770.7 mm)
     - 47.9
   * - ECO, slow corner
     - started at the landing
     - 

.. image:: pictures/top_route_014.png

*The top after detailed routing (run 014), M4 to M7: the west column's
logic and ports, the channel with the clock trunk, the eight lanes as their
abstracts under the top's M7 straps.*

The margin on the global route's slew repair did not bring the extracted
slews down at this stage: the worst that it leaves are clock nets (the AXI
clock multiplexer's inputs and the split leaves' feed), which
``repair_design`` does not touch; the ECO's clock-net repair is still the
stage that mends them.

Clock gates split before the tree (trial)
-----------------------------------------

A trial outside ``make``, on the same placed top and the routed lane's
views, with ``flow/top_clock.tcl`` changed to split every clock gate whose
registers spread over more than 60 um (half perimeter) into copies over
groups of them, each at its group's centroid with the gate's own clock,
enable and test-enable nets, before the tree is built. 25 gates were split
into 134 (the stream ports' and output port's gates, which each drive 256
to 290 registers along 250 to 390 um of the west edge, the broadcast unit's
two and two of the statistics unit's). Four threads; the same hold and
global-route scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of ``548ae40``
     - Gates split
   * - stream gates' clock arrival, SS, tree stage
     - 809 ps
     - 954 to 1,058 ps (registers' mean 1,124 ps)
   * - leaves split wider than 40 um
     - 119 (139 buffers)
     - 27 (31 buffers)
   * - setup after the tree, before repair
     - -343.6 ps
     - -255.2 ps
   * - hold TNS before hold repair (estimate, all corners)
     - -201.6 ns
     - -173.9 ns
   * - global route: wire, overflow
     - 904.8 mm, 0
     - 893.8 mm, 0
   * - global route: setup before and after repair
     - -309.5 ps, -65.9 ps
     - -62.7 ps, -37.8 ps
   * - worst slew left over 320 ps
     - 507.0 ps (AXI clock multiplexer)
     - 877.5 ps at the split gates' test-enable pins

The split gates get their clock 150 to 250 ps later and remove most of the
setup miss before repair. It is not in the flow yet: the test-enable net of
each split gate now reaches six to nine gates along the edge, and global
route's repair left it at 877.5 ps of slew, which the functional mode does
not time (``scan_en`` is held at 0) but the shift mode and the slew check
do. Each copy needs its test enable buffered like its enable before the
split can go in.

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty HOME: passed on ``062e934`` in
25 min 0 s and on ``548ae40`` in 25 min 12 s (exit 0). The later commits
change records and documents, and ``f6c4c25`` puts back the ignored status
on ``make signoff``'s lane-and-top line, which ``make ci`` does not run;
CI was not run again on them. The top's slow-corner ECO was stopped with
the session, so the next ``make signoff`` runs it again.
