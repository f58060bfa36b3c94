Trials: the lane's late clock subtrees, and the top's register arrays
=====================================================================

Two trials, each in a build folder of its own beside run 017's, while
run 017's top went through its detailed route and ECOs (its figures are in
``runs/017_south_gap.rst``). Neither trial's result is in the main build
folder, and neither went into the top.

The lane's port registers
-------------------------

Run 017's lane was SIGNOFF OPEN on size and on the port registers' clock
offset: 131 of its 672 port registers lay more than 55.5 ps after the
registers' mean arrival at SS (worst 59.2 ps, ``u_prefetch/g_slot[0].
gamma_q[53]``). A ``report_checks -format full_clock_expanded`` on run 017's
routed lane with its sign-off parasitics at SS showed where: the late
registers hang below the port units' clock gates (``u_prefetch/g_slot[*].
u_param_gate``, ``u_stations/g_channel[*].u_out_gate`` and ``u_st_gate``,
``u_params/g_set[*].g_p2_field[*].u_gate``), whose subtrees add a gate and
two BUFx12 levels after the branch point, and several of those gates hang
on ``delaybuf_25_clk``, a BUFx12 that drives five leaf buffers over
50.5 fF (up to 106 ps of slew at their inputs at SS).

Swapping clock cells to their SLVT twins keeps every footprint and pin (the
kit's three LEFs differ only in the implant layers, read for all 212
cells), so it needs no new wire. On run 017's routed lane, timed again
with its SS parasitics after the swap (a scratch script, no routing):

.. list-table::
   :header-rows: 1

   * - Swapped: LVT clock cells whose registers are all later than
     - Cells
     - Port registers over 45 ps
     - Worst offset from the mean
   * - (none, run 017)
     - 0
     - 132
     - 59.2 ps (mean 403.3 ps)
   * - 30 ps
     - 234
     - 0
     - 26.4 ps (mean 400.2 ps)
   * - 40 ps
     - 124
     - 0
     - 41.2 ps (mean 402.0 ps)
   * - 45 ps
     - 109
     - 0
     - 41.1 ps (mean 402.1 ps)

Setup at SS stayed at +23.46 ps in those trials, and hold at SS moved
from +20.03 ps to +20.05 ps (30 ps) and +19.74 ps (40 and 45 ps). ``96bbe6c`` puts the swap into the lane's ECO at 35 ps, before
its repairs, and lets ``eco_finish`` keep a cell that only changed Vt in
place, with its wires, instead of rerouting it and its neighbours.

The lane's ECO and sign-off were then run on a copy of run 017's lane build
folder with that flow (``make lane-views NUM_CORES=6``; the copy's
``flow/lane_eco.tcl`` differed from the committed one in comments only):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Minutes
   * - ECO
     - port registers: 132 over 45 ps, worst 59.1 ps from a mean of
       403.2 ps before the swap; 163 of 1,083 clock cells swapped; 0 over
       45 ps, worst 37.3 ps from a mean of 401.5 ps after. Slack after the
       repairs: setup +22.7 ps (SS), hold +20.7 ps (SS), +15.5 ps (TT),
       +10.0 ps (FF). 228 new or resized cells and 163 swapped in place,
       442 nets and then 5,107 with the neighbours' nets to reroute. Route:
       attempt 1 stopped on DRT-1231 (9 pins), attempt 2 left 13 nets
       unrouted, attempt 3 clean. The top's detailed route ran beside it
       on eight threads
     - 108.2
   * - GDS and the three views
     - one session a corner
     - 0.7, 2.6, 2.0, 2.3
   * - sign-off
     - ``signoff run signoff/lnu_lane.toml -j 4`` in the copy, beside the
       top's ECOs
     - 85.4

::

   SIGNOFF FAIL lnu_lane (not signed off): 26 passed; failed: clocks; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clocks check passed all ten of its measured items and failed only on
the pending row lnu_lane:clocks, which nothing failed under any more; this
commit removes that row. lock is not applicable in the copy's folder,
which has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - This trial
   * - port registers from the mean arrival, SS
     - 59.2 ps, 131 of 672 over 55.5 ps
     - 37.7 ps (``u_stations/g_channel[2].st_fields_q[34]``), none over
   * - the same at TT and FF
     - 45.4 ps and 38.0 ps
     - 32.9 ps and 31.3 ps
   * - mean clock arrival and skew, SS
     - 403.3 ps, 140.5 ps
     - 401.7 ps, 116.6 ps
   * - clock-pin slew, TT
     - 47.8 ps
     - 48.1 ps
   * - setup, SS; hold, FF
     - +23.5 ps; +8.9 ps
     - +21.4 ps; +9.4 ps
   * - IR drop
     - 0.478%
     - 0.478% (VSS), 0.457% (VDD)
   * - DRC
     - 0
     - 0 (258 rules)
   * - power
     - 85.6 mW
     - 85.7 mW

.. image:: pictures/lane_eco_018.png

*The trial lane after its ECO (run 018), cell outlines, M5 and M6: the
SRAMs along the north edge and the rows below them.*

The record check passed against ``runs/signoff.csv``'s lane row (17 of 17
items). The main build folder's lane is still run 017's: the next
``make`` runs its ECO, views and sign-off again, and the top from its
tree, since the views change.

The top's register arrays
-------------------------

The top's rtl check fails on ``u_row_stats.store`` (run 015: 160 of
12,138 registers differ). A first rtl run on run 017's global-route
netlist (stopped once its list of points was written) names the cause:
the store words are only in the netlist or differ, and the registers that
capture the array's reads (``first_x``, ``first_y``, ``mul_x``, ``mul_y``)
have no partner, since the flow's memory pass widens the array and moves
those registers into its read ports. The lane avoids this with its
array-keeping script (``flow/lnu_lane/keep_arrays.tcl``), which the top
left out after run 013's global route overflowed in the row statistics
unit's region (451 overflows).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the top synthesized with the array-keeping script
     - 52,824 cells (run 017: 52,873), the row statistics unit 10,482
       cells (10,454); the same with ``memory -nowiden`` alone gave the
       same counts
   * - rtl check on that netlist (an unplaced database of it, ``--only
       rtl``)
     - 7 of 8 items passed; the one failure is that nothing fails under
       the pending row lnu:rtl any more (831 s)
   * - trial global route (``flow/top_route.tcl``, no tree, adjustment
       0.25) of that netlist placed by the committed flow
     - total overflow 319 (2 horizontal, 7 vertical at most), 274
       congestion markers, all at x 0 to 60 um and y 250 to 280 um, the
       row statistics unit's region
   * - the same trial on run 017's placed top
     - total overflow 37, 36 markers in the same region
   * - the array-keeping netlist with one site of padding on each side of
       every ``u_row_stats`` cell at global and detailed placement
     - total overflow 330, 286 markers: the padding does not relieve it
   * - rtl check on run 017's global-route netlist with a ``[[retimed]]``
       entry for the store array and the four read registers
     - 6 of 7 items: the random runs found 42 differences, the first in
       ``u_core_config.u_derive.add_y[31]`` in cycle 0 and in
       ``u_core_config.u_derive.u_add.far_x_q`` in cycle 3, outside the
       row statistics unit; not traced

So the array-keeping script mends the rtl item at the top, but its netlist
crowds the row statistics unit's region some nine times as much at a trial
route, and padding its cells does not help. Neither change went into the
flow; the pending row lnu:rtl carries these figures.

A second slow-corner ECO round on the top
-----------------------------------------

Run 017's sign-off read setup -93.6 ps at SS where its slow-corner ECO had
read -4.6 ps by its own timing, and the ECO's routed result, extracted and
timed with a scratch script, read -94.7 ps on the same path. So
``flow/top_eco.tcl`` was run once more at the slow corner, unchanged, on
run 017's final database (``12_eco.odb``, after the fast-corner ECO), in a
folder of its own at eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - ECO, slow corner again
     - extracted: setup -93.6 ps and hold +15.8 ps at SS; no slew or
       clock-net repair needed; setup repair +4.2 ps by its own timing;
       no hold repair needed. 14 new or resized cells and 7 swapped to
       another Vt in place, 32 nets to reroute. Route: attempt 1 clean
   * - extracted again, scratch ``report_checks``
     - setup +3.4 ps at SS (the worst ``u_outport/g_stream[0].u_gate/
       u_cell_split1/ENA``), TNS 0, hold +15.8 ps at SS; at FF setup
       +217.7 ps and hold +2.9 ps, with the test mode on and the scan
       enable free as well
   * - abutment wires
     - 4,008 abutted nets given a wire
   * - sign-off's slack, electrical and clocks on that database
     - ``signoff run --only slack,electrical,clocks -j 8`` with a scratch
       copy of ``signoff/lnu.toml`` pointing at it (so without the pending
       rows): slack passed 30 of 30 items, setup +13.5 ps at SS, +151.0 ps
       at TT, +223.2 ps at FF, hold +15.8 ps, +11.5 ps and +2.9 ps
       (shift: +15.8, +8.3 and +2.9 ps); electrical 2 pins over 0.32 ns at
       SS (``u_feed``, up to 0.332 ns) and 11 at FF (the scan-enable pins
       of ``u_row_stats.store`` registers); clocks 12 of 13 items, the
       port registers 68.6 ps from the mean at SS (85 of 1,359), as in
       run 017's sign-off

``make top-eco`` now runs this third session (``eco-slow-again``) after the
fast-corner one, and the abutment wires take its result. A clock repeater
that the second slow session added would have taken a name that the first
one may have used (``eco_clock_slow_repeater_N``) and stopped the stage
(neither session of run 017 added one); ``c14a1ec`` names the repeaters
after each session's output instead.
