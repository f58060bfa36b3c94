Both levels again on a new machine, with a gap beside the south row
====================================================================

The machine that held runs 014 to 016's build folder was replaced, and with
it every database. This run starts from an empty build folder on the new
machine. The lane's flow, unchanged since ``548ae40``, ran from synthesis
to its views with ``make lane-views`` at six threads (eight for the
detailed route and ECO); the top's flow ran its placement beside it and
then ``make top-final`` on the new top flow. This machine ran the same
stages 2.4 to 2.7 times slower than the one before (the lane's global
route took 35.5 minutes against 13.2, its detailed route 72.4 against
28.3). The top's detailed route was stopped at the first session's
landing; in the next session ``make top-final NUM_CORES=6`` took it up from
the global route's stamp and ran the detailed route, both ECOs, the
abutment wires and the GDS. By then ``96bbe6c`` had changed ``flow/eco.tcl``
(cells that only change Vt stay in place with their wires), so the top's
ECOs ran with it.

What changed in the top's flow, each from a run 015 or 016 item:

* ``22e3136``: the 1,604 rows beside the mirrored south row's west and east
  sides stop four sites (0.216 um) short of them, and their M1 and M2 rails
  with them, since every DRC marker of run 015 lay where the top's row-end
  tap cells and rails abutted that row 12 nm off its rails and fins. The
  same commit lays M7 over the lanes at 5.4 um in a grid of their own, in
  place of the core grid's 10.8 um, against run 015's drop of 1.56% and
  1.64% at the lanes' supply terminals.
* ``54c1787`` and ``9ea06ae``: the tree builder's dummy loads (``clkload*``)
  no longer keep a leaf from being split or its buffer from being moved
  to its registers, and each dummy goes beside its driver. Leaf groups
  left wider than 40 um by one cut are cut again.
* ``9331012``: the slow-corner ECO repairs setup with a margin of 40 ps in
  place of 10 ps.

Floorplan and power grid
------------------------

The floorplan stage printed ``1604 rows stop 0.216 um short of the south
row's sides``. Read from the power-grid database: the west rails of every
row beside the south row end at x 53.784 um (the row at 54.0 um), and over
one lane (x 60 to 240 um, y 5 to 210 um) the grid has 1,254 M6-M7 via
arrays and 825 M7-M8 arrays a net, against 608 and 400 with run 015's grid
rebuilt on the same floorplan for comparison. With M7 stripes in the
lanes' grid, pdngen leaves the core grid's M7 only in the channel and the
column, so the straps no longer run across the channel; both nets passed
the grid check (all shapes connected). The tile's feed points on M9 are
unchanged (``make top-power-sources`` wrote the same file). The
floorplan check passed 39 of 41 items and failed the two that the south
row's 12 nm lift causes, as in every run since run 009.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 105,843 cells, as in run 014
     - 8.4
   * - placement
     - as in run 014
     - 13.3
   * - clock tree and repair
     - 3,831 hold buffers (run 014: 3,834)
     - 14.5
   * - global route and repair
     - setup -22.6 ps before repair and -5.4 ps after, as in run 014
     - 35.5
   * - detailed route
     - 35,449 violations after the first pass, 0 after the last; 694.6 mm
     - 72.4
   * - ECO
     - extracted: setup +22.7 ps at SS, hold -7.3 ps at FF before; 287
       hold buffers; hold +10.0 ps at FF, +15.4 ps at TT and +20.6 ps at SS
       after, setup unchanged. 305 new or resized cells, 101 of them moved
       off the die's edge, 3,057 neighbours, 6,047 nets; the route's first
       attempt ended with no violation
     - 45.5
   * - GDS and views
     - one timing view a corner, each in a session of its own
     - 7.4

Sign-off, ``make signoff-lane`` (``signoff run signoff/lnu_lane.toml -j 6``),
beside the top's tree, hold and global-route stages, 65 minutes:

::

   SIGNOFF OPEN lnu_lane (not signed off): 27 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 014
     - This run
   * - setup, SS
     - +23.0 ps
     - +23.5 ps
   * - hold, FF
     - +9.5 ps
     - +8.9 ps
   * - clock-pin slew, TT
     - 48.0 ps
     - 47.8 ps (limit 60 ps)
   * - port registers from the mean, SS
     - 59.4 ps, 29 of 672 over
     - 59.2 ps, 131 of 672 over (limit 55.5 ps; the worst
       ``u_prefetch/g_slot[0].gamma_q[53]`` at 462.5 ps against a mean of
       403.3 ps)
   * - clock insertion and skew, SS
     - 403 ps, 142 ps
     - 403 ps, 141 ps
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

Every other check passed, as in run 014. The lane's flow is that of run
014, and its figures came back within a picosecond or so; the port
registers over the limit went from 29 to 131 on the same worst register,
so more of them now lie just over it.

Trial trees on the top's placement
----------------------------------

Before the lane's views were ready, the top's tree stage ran three times in
a scratch folder on this run's placement, with the lane's tree-stage views
(whose latency is not the routed lane's, so their balance figures are not
this run's):

* With leaf groups cut again and gate groups cut again as well, the gate
  split made 296 copies, many of them over one register; it was stopped,
  and the gates' split keeps one cut (109 copies, as in run 016).
* With gate groups cut once (``54c1787``): 46 leaves split with 87
  buffers, 3 left whole, setup met after the tree's repair. Hold repair at
  both corners and the global route followed in the same folder: overflow
  0 with M7 at 17.2% of its capacity, setup -156.7 ps before the global
  route's repair and -49.0 ps after. With global-route parasitics, 217
  register clock pins read over 60 ps of slew at TT (worst 92.1 ps), all
  in the output port's slots. The worst hung on a leaf whose BUFx12 stood
  40 um from its eleven registers beside a dummy load: the tree builder's
  dummies (501, 69 of them 10 to 59 um outside their nets' other pins) had
  kept ``split_wide_leaves`` and ``centre_leaf_drivers`` from touching
  their leaves.
* With the dummies moved beside their drivers only, the worst pin was
  unchanged (77.6 ps with placement estimates; 224 pins over 60 ps before,
  227 after), since the driver itself still stood away from its
  registers. ``9ea06ae`` centres such drivers too; it went straight into
  this run's tree stage below.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 52,873 cells, as in runs 013 to 016
     - 3.4
   * - placement
     - setup -190.7 ps at SS with ideal clocks and no repair (run 014:
       -189.3 ps); floorplan check 39 of 41 items, as above
     - 15.6
   * - clock tree
     - 25 gates split into 109 copies, 46 leaves split with 87 buffers
       (3 left whole, since they drive other cells), 78 leaf buffers moved
       to their registers, 501 dummies moved beside their drivers, 38 gates
       sized up; top registers -10.0 ps (slow) and -3.0 ps (fast) from the
       lanes' mean; setup -283.3 ps after the tree and -3.4 ps after its
       repair. With placement estimates, no register clock pin is over
       60 ps of slew at TT (worst 29.9 ps; the trial before ``9ea06ae``:
       224 pins, worst 77.6 ps)
     - 15.5
   * - hold, fast then slow
     - 13,626 and 608 hold buffers at FF, 1 at SS; setup -127.6 ps at SS
       after them (run 014: -241.1 ps)
     - 10.0 and 8.7
   * - global route and repair
     - overflow 0 (M7 at 17.5% of its capacity), 898.0 mm; setup
       -106.6 ps before repair and -31.9 ps after (run 016: -6.6 ps, run
       014: -65.9 ps); 168 slew violations, 57 cells resized and 195
       buffers inserted. With global-route parasitics, no register clock
       pin is over 60 ps at TT (worst 34.6 ps; the trial before
       ``9ea06ae``: 217 pins, worst 92.1 ps)
     - 48.6
   * - detailed route
     - 36,083 violations after the first pass, 263 after the 16th; from
       the 5th pass on all that were left lay at the die's west edge on
       M3 and M4 (x under 1 um), between the west ports' wires and the
       VSS via stacks of the M5 strap at x 0.3 um; 0 after the 21st pass
       and the router's closing passes; 763.5 mm. Stopped at the first
       landing and run again from global route in the next session
     - 131.2
   * - ECO, slow corner (flow of ``96bbe6c``)
     - extracted: setup -111.4 ps and hold +4.7 ps at SS, 98 slew
       misses; no clock driver over 300 ps; slew repair (11 resized, 52
       buffers) took setup to -22.6 ps, the setup repair at a 40 ps
       margin (47 resized, 1 buffer) to -4.6 ps (5 endpoints, the worst
       ``u_outport/g_stream[0].u_gate/u_cell_split1/ENA``), 4 hold
       buffers gave hold +10.3 ps. 81 new or resized cells, 12 swapped
       to another Vt in place, 2,417 nets rerouted with the neighbours'.
       Route: attempt 1 clean
     - 52.6
   * - ECO, fast corner
     - extracted: hold -18.8 ps at FF, no slew or clock-net repair
       needed; 1,049 hold buffers, hold +10.0 ps after; 1,207 new cells,
       19,696 nets rerouted with the neighbours'. Route: attempt 1 clean
     - 60.7
   * - abutment wires and GDS
     - 
     - 0.5 and 0.9

.. image:: pictures/top_groute_017.png

*The top after global-route repair (run 017), cell outlines and M7: the
column, the channel and the east strip filled with cell outlines, and the
M7 straps at 5.4 um over the eight lanes.*

.. image:: pictures/top_south_gap_017.png

*The south row's west side (x 52.5 to 55.5 um, y 0 to 2.2 um), M1, M2 and
cell outlines: the top's rows and rails end at 53.784 um, 0.216 um short of
the lane, whose abstract (hatched) starts 12 nm above the row grid.*

The worst setup path after the global route's repair runs from
``u_rows/reduce_row[0]`` to the enable of ``u_broadcast/g_set[1]``'s third
gate copy, as run 016's did: the copy's clock arrives at 855.9 ps at SS
against 1,168.8 ps at the launching register, and an AND4x2 drives the
enables of four copies (20.3 fF, 122 ps of slew). Read with a scratch
``report_checks`` on the global-route database.

.. image:: pictures/top_final_017.png

*The top after both ECOs and the abutment wires (run 017), M2 to M5: the
west column's logic and ports, the channel's routing, and the eight lanes
as their abstracts.*

Sign-off of the top
-------------------

In the second session, ``signoff run signoff/lnu.toml --only
slack,clocks,electrical,parasitics,corners,power,ir,routing,lvs,placement,grid,macros,equiv,structure
-j 8`` with an output folder of its own (39 minutes). drc was left out:
its deck took 109 minutes on the top in run 015 on a faster machine, and
would not have ended within the session here.

::

   SIGNOFF FAIL lnu (not signed off): 10 passed; failed: ir; open: slack, clocks, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, antenna, drc, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 015
     - This run
   * - ir
     - 1.559% (VDD), 1.635% (VSS) against 1.5%
     - 1.28% (8.94 mV) and 1.42% (9.92 mV): within the limit; the check
       failed only because nothing failed under its pending row any more,
       which is removed
   * - slack
     - setup -129.6 ps at SS; hold -137.6 ps at FF
     - setup -93.6 ps at SS, 7 of 27,564 endpoints (288 ps in all), from
       ``u_rows/reduce_row[0]`` to ``u_broadcast/g_set[0].u_gate/
       u_cell_split3/ENA``: the copy is clocked at 696.8 ps and the
       launching register at 997.5 ps, and the enable crosses from the row
       controller through two long nets (175 ps and 168 ps of slew).
       +151.4 ps at TT, +224.2 ps at FF. Hold met at every corner in both
       modes (+15.8 ps SS, +11.2 ps TT, +3.0 ps FF)
   * - clocks
     - port registers 190.2 ps from the mean at SS; clock-pin slew 118.1 ps
       at TT
     - clock-pin slew 34.8 ps at TT, no pin over 60 ps (run 016: 208.75 ps
       at 327 pins); port registers 68.6 ps from the mean at SS against
       55.5 ps (85 of 1,359, the worst ``u_sum_port/data[254]`` early, at
       859.7 ps against 928.3 ps), 51.4 ps at TT and 42.3 ps at FF; the
       AXI clock's within 6.0 ps
   * - electrical
     - 8 pins at SS, 4 at TT and FF over 0.32 ns
     - 10 pins at SS (the worst ``u_feed/_2452_/Y`` at 0.345 ns), none at
       TT, 11 at FF (scan-enable pins of ``u_row_stats.store`` registers,
       up to 0.329 ns); no capacitance miss
   * - power
     - 701.65 mW
     - 701.7 mW
   * - routing, lvs
     - pass
     - pass; 766.8 mm, 931,815 vias, no router violation
   * - passed as well
     - 
     - placement, structure, equiv, grid, macros, parasitics, corners

The slow-corner ECO read -4.6 ps by its own timing after its repair. Its
routed database, extracted for the fast-corner session and timed again at
SS with a scratch script, read -94.7 ps on the same path, so the gap
opened in the slow session's own estimate, not in the fast session's
changes.

Own checks: the layout check on the top's final database passed 6 of 8
items and failed the same two as run 015 (the middle channel 8.088 um
against 8.1 um, the trunk on M4 and M5); SLVT is 20.9% of 74,250 cells,
the rows 33.6% and the column 44.4% full. ``make scan-check`` was stopped
by a 30-minute time-out of this session's own while Verilator built the
top (1,580 s), before any shift; flat timing and the other own checks did
not run.

What this run shows
-------------------

* The lane rebuilt from committed files on a new machine and signed off as
  in run 014: OPEN on size and on the port registers' clock offset only.
* The gap beside the south row and the denser M7 over the lanes cost the
  top's global route nothing (overflow 0, 898.0 mm against 893.8 mm in
  run 016). Whether the gap clears the DRC markers, and whether the M7
  straps bring the drop at the lanes' terminals under 1.5%, is for the
  top's sign-off, which has not run.
* With the dummy loads no longer blocking the leaf split and the leaf
  buffers' move, no register clock pin of the top reads over 60 ps of
  slew at TT at the tree or the global route, where run 016's sign-off
  found 327.
* Setup at the global route (-31.9 ps) is 25 ps worse than run 016's, on
  the same kind of path: a gate copy clocked about 300 ps before the
  registers that launch its enable. At sign-off it reads -93.6 ps, where
  the slow-corner ECO's own timing read -4.6 ps.
* The denser M7 over the lanes brings the top's IR drop within 1.5%
  (1.28% and 1.42%), and the leaf split and centring past the dummy loads
  leave no clock pin over 60 ps of slew at sign-off.
* The gap beside the south row has not been read by a DRC run.
