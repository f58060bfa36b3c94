Both levels again on a new machine, the top through GDS
=======================================================

The machine of run 020 was replaced during the top's third ECO session,
and its build folder went with it. This run builds both levels again from
committed files in an empty build folder, with the RTL of run 020 (the
top's of ``b0d6faf``, the lane's of ``2d0cdc3``) and the flow of
``bd1c2c7``, which differs from run 020's only in the thread count of the
top's detailed route and ECO sessions (12 in place of 8). One make ran at a
time in the build folder for each level, all at ``NUM_CORES=6``:

::

   make lane-abstract NUM_CORES=6
   make top-synth NUM_CORES=6                      # beside the lane's synthesis
   make lane-views NUM_CORES=6 -o lane-abstract    # the lane's back end and views
   make top-place NUM_CORES=6 -o lane-abstract     # beside it
   signoff run signoff/lnu_lane.toml -j 6 --out build/signoff/lnu_lane
   make top-final NUM_CORES=6 -o lane-views -o lane-final -o lane-abstract

The ``-o`` arguments keep a top make from reaching the lane's stages, which
another make had built or was building.

The lane
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - as in run 020 (same RTL and script)
     - 5.4
   * - floorplan to detailed placement
     - 
     - 8.4
   * - clock tree
     - beside the top's placement
     - 9.5
   * - global route
     - overflow 0, 867.0 mm; setup -5.4 ps at SS before repair
     - 20.0
   * - detailed route
     - 0 violations
     - 45.4
   * - ECO
     - 167 of 1,083 clock cells above late subtrees swapped to SLVT, 20
       buffers for slew, 215 hold buffers; 235 new or resized cells (19
       moved off the die's edge), 454 nets rerouted, route clean at the
       first attempt; its own timing after repair: setup +24.5 ps at SS,
       hold +10.0 ps at FF; 694.7 mm
     - 29.2
   * - GDS and views
     - one timing view a corner, each in a session of its own
     - 4.2

Sign-off (``signoff run signoff/lnu_lane.toml -j 6``, beside the top's
tree, hold and global-route stages, 53 minutes):

::

   SIGNOFF OPEN lnu_lane (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 020
     - Run 021
   * - setup, SS
     - +26.4 ps
     - +24.8 ps
   * - hold, FF
     - +9.5 ps
     - +9.0 ps
   * - port registers from the mean (limit 55.5 ps)
     - 34.2 ps
     - 37.4 ps
   * - clock insertion and skew, SS
     - 399.8 ps, 116.2 ps
     - 401.8 ps, 115.8 ps
   * - clock-pin slew, TT
     - 47.9 ps
     - 49.4 ps
   * - IR drop
     - 0.478%
     - 0.478%
   * - DRC (88 of 440 windows)
     - 0
     - 0
   * - wire
     - 694.7 mm
     - 694.7 mm
   * - power
     - 85.7 mW
     - 85.7 mW
   * - mutants (all, control)
     - 86.7%, 95%
     - 86.7%, 95%

The record check passes 17 of 17 items against ``runs/signoff.csv``.

The own checks on the routed lane: scan shift 2 of 2 chains (5,589 and
5,590 flops, 3 of 3 items), the lane-bus check 33 of 33 items, and the
layout check 5 of 5 (utilization 50.0%, SLVT 25.8% of 115,427 cells, no
wire above M6).

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Minutes
   * - synthesis
     - 53,074 cells, as in run 020
     - 2.3
   * - floorplan to detailed placement
     - setup -20.4 ps at SS with ideal clocks, as in run 020; floorplan
       check 39 of 41, failing the two items of the south row's 12 nm lift
     - 9.9
   * - clock tree
     - 34 trunk nets under the 0.16 um rule; setup met after repair
     - 10.1
   * - hold, fast then slow
     - 10,267 and 729 hold buffers at FF, 1 at SS, as in run 020; setup
       -205.1 ps at SS after them
     - 7.6 and 6.0
   * - global route
     - overflow 0, 933.4 mm (run 020: 932.8 mm); setup -233.4 ps at SS
       before repair and -48.1 ps after (run 020: -213.7 and -33.5 ps);
       5 pins left over 320 ps, four of them the test enables of
       ``u_outport``'s stream gate copies
     - 36.0
   * - detailed route, 12 threads
     - 30,633 violations after the first pass, 0 after 21 passes; 801.3 mm
       (run 020 at 8 threads: 30,899, 21 passes, 800.9 mm, 50.7 minutes)
     - 54.5
   * - ECO, slow corner, first session
     - port registers: 95 early by more than 55.5 ps, the worst 108.6 ps
       from the mean of 898.2 ps; 266 of 1,715 clock cells above early
       subtrees swapped to RVT (17 above a clock's source kept), then 2
       early, the worst 72.2 ps from the mean of 902.9 ps; 62 slew
       violations, 42 signal pins over 300 ps on the extracted wires and
       14 after the repair; setup -28.1 ps at SS after the slew repair and
       -22.9 ps after the setup repair (RSZ-0062: not all repaired, the
       margin being 40 ps); 31 hold buffers; 133 new or resized cells, 288
       Vt swaps in place, 249 nets to reroute; route attempts 1 to 4 stopped on
       DRT-1231 at one untouched pin each (the scan enables of
       ``u_outport/g_slot[10].res_half[93]``, ``u_row_stats/mul_y[15]`` and
       ``u_res_port/data[160]``, the data pin of
       ``u_outport/g_slot[4].res_half[52]``), attempt 5, with 199 more
       nets' wires dropped, was clean (the script allows 6)
     - 46.3
   * - ECO, fast corner
     - no signal pin over 300 ps on the extracted wires; hold -23.4 ps at
       FF before repair at 1,057 endpoints, 1,250 and then 30 hold buffers,
       +10.0 ps after by its own timing; 1,280 new or resized cells (303
       moved off the die's edge), 2,533 nets to reroute; route clean at the first attempt
     - 31.9

.. image:: pictures/top_route_021.png

*The top after detailed routing (run 021), M2 to M5: the west column's
logic and ports, the channel's routing, and the eight lanes as their
abstracts.*

The second slow-corner ECO session, on the extracted result of both
sessions before it, read setup -91.7 ps at SS and 16 signal pins over
300 ps (3 after its slew repair); its setup repair (55 cells resized, 18
of them to another Vt) left -56.6 ps at 9 endpoints, the enables of the
stream gate copies (the worst ``u_outport/g_stream[1].u_gate/u_cell_split4/ENA``,
RSZ-0062), with hold +12.5 ps at SS; 36 new or resized cells, 6 Vt swaps
in place, 76 nets rerouted, clean at the first attempt (19.0 minutes).
Setup on those paths thus fell from -22.9 ps after the first session to
-91.7 ps once the fast-corner hold buffers were in, and the repair won
back 35.1 ps of it. The abutment stage gave 4,008
abutted nets a wire (0.3 minutes) and the GDS was streamed (0.7 minutes,
323.7 MB).

The top layout check on the final database passes 6 of 8 items: the
rows 33.3% and the column 44.1% full, SLVT 21.8% of 72,071 cells, every
net routed (805.5 mm of signal and clock wire), nothing above M7. It fails
the two known items: the middle channel is 8.088 um against the planned
8.1 um, and the clock trunk runs on M4 and M5, not on M6 and M7.

The top's sign-off
------------------

In a later session the top's sign-off ran on the kept final database,
alone on the machine but for scratch timing sessions of 2 to 4 threads
and, in its last minutes, the first minutes of run 022's ECO session:

::

   signoff run signoff/lnu.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 8 --record --out build/signoff/lnu

It ended SIGNOFF FAIL after 29.6 minutes: 22 checks passed; failed
electrical and record, each only because a row of ``signoff/pending``
named a miss that no longer exists (both rows removed since); open size
(48,288 logic cells against 48,000), rtl (the known 160 registers of
``u_row_stats.store``), slack, clocks and levels (the lane is OPEN on
size); drc not run. Its figures, in its words:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup/func/SS
     - fail: -0.083909 ns, res_out_ready to
       ``u_outport/g_stream[1].u_gate/u_cell_split4/ENA``; 9 of 27,590
       endpoints miss, by 0.3082 ns in all
   * - setup/func/TT and FF
     - +0.087844 ns and +0.18259 ns, the same path
   * - hold/func at SS, TT, FF
     - +0.016944, +0.012649, +0.007332 ns (the last
       ``u_outport/g_slot[9].norm_half[2]`` to ``norm_half[63]/SI``)
   * - output setup and hold, func
     - +0.26505 ns at SS; hold +0.031792 ns at FF
   * - port_skew/func/clk at SS, TT, FF
     - fail 0.073093 ns (2 of 1,359 port registers over 0.05555 ns:
       ``u_res_port/data[256]`` at 0.832 ns against a mean of 0.9051 ns,
       and ``data[13]``), fail 0.061524 ns (1 over), pass 0.054069 ns
   * - clock-pin slew at TT
     - 35.009 ps, no pin over 60 ps
   * - ir
     - VDD 1.2781%, VSS 1.418% (at most 1.5%)
   * - power
     - 702.667 mW (each lane counted with its own run's 85.69 mW)
   * - routing, lvs, parasitics, corners, electrical's own items
     - pass
   * - gatesim, bench, coverage, mutants, equiv
     - pass (24, 15, 3, 2 and 6 items)

``--record`` wrote the top's 16 figures to ``runs/signoff.csv`` for the
first time (setup_slack_ns -0.083909, hold_slack_ns 0.007332,
wire_length_um 805,468, power_mw 702.667), not compared.

The setup miss and the two early port registers were traced on the final
database with its own extraction (a scratch OpenROAD session, 12 threads
in all beside sign-off): ``u_res_port/data[256]`` and ``data[13]`` are each
the single load of a leaf buffer of their own (``clkbuf_split_180`` and
``_182``, BUFx12 RVT), and the enables of the stream ports' gate copies are
reached from ``res_out_ready`` and ``norm_out_ready`` through ten buffers in
a row (nine hold buffers and the port's input buffer, 163.6 ps at SS),
which the registers behind the same enable logic need for hold
(``res_used[4]`` at +4.3 ps at FF) while the enables had 181.7 to 310.6 ps
of hold at FF. Run 022 mends both by a last ECO session.

What was not run
----------------

When this record was first written, the top's sign-off had been started
and stopped unfinished; it ran in full later (above). ``make top-views`` ran on the final
database beside it (abstract LEF with 1,450 pins; a timing model a corner,
each 1,450 pins and 2,170 timing groups, with no arc on the 98 AXI4-Lite
channel ports, as listed; each mode's SDC at each corner with plain port
delays, e.g. ``set_input_delay -clock clk_axi -max 1767.0`` on the AXI
inputs at SS). ``make handoff``, the top's scan shift and flat timing did
not run on run 021's top, and no DRC ran on it.
