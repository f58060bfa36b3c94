The top's first sign-off from a rebuilt build folder
=====================================================

Run 014's ``make signoff`` was stopped with its session in the top's
slow-corner ECO. This run is ``make signoff NUM_CORES=6
SIGNOFF_TOP_JOBS=6`` started again on the same build folder with the flow
of ``f6c4c25`` (run 014's flow, ``548ae40``, and the make recipe's ignored
status put back). The stage stamps took it up where run 014 stopped: the
lane's stages, the top's stages to its detailed route and the slow-corner
ECO were current and did not run again; the fast-corner ECO, the abutment
wires, the GDS, both sign-off runs, the own checks and the verdict ran.
The slow-corner ECO had ended in run 014's session just before the stop;
its figures come from that session's log.

Top ECO
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Figures
     - Minutes
   * - slow corner (run 014's session)
     - extracted: setup -61.0 ps and hold -4.9 ps at SS; after the
       clock-net and slew repair hold -58.1 ps; 13 cells resized for setup
       (-61.0 ps left, at ``u_outport/g_stream[1].u_gate/u_cell/ENA``) and
       17 hold buffers: setup -56.1 ps and hold +10.6 ps after. 118 new or
       resized cells, 4 moved off the die's edge. Route: attempts 1 and 2
       stopped on DRT-1231, attempt 3 ended with no violation
     - 33.6
   * - fast corner
     - extracted: hold -108.6 ps at FF; the clock-net repair sized up
       ``eco_clock_slow_repeater_1`` two steps and added one repeater
       (559.9 ps at ``clkbuf_split_128/A`` before); hold -25.9 ps at 1,726
       endpoints after it; 2,508 and 14 hold buffers, hold +10.0 ps after.
       2,524 new or resized cells (53 moved off the die's edge), 18,118
       cells beside them and 30,571 nets to reroute, 28,044 wires removed.
       Route: attempt 1 stopped on DRT-1231 (the scan input of
       ``u_feed/g_lane[1].g_delayed.slice_delay[11]``), attempt 2 on
       DRT-0206 (``norm_out_data[56]`` left in pieces), attempt 3 with 147
       more nets' wires dropped ended with no violation
     - 82.9

.. image:: pictures/top_final_015.png

*The top after its ECO and abutment wires (run 015), M4 to M7: the west
column's logic and ports, the channel, the eight lanes as their abstracts
under the top's M7 straps.*

Sign-off of the top
-------------------

``signoff run signoff/lnu.toml -j 6``, the first sign-off run of the top
to reach its end since run 012:

::

   SIGNOFF FAIL lnu (not signed off): 19 passed; failed: routing, drc, lvs, record; open: size, rtl, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 23 of 30 items. Setup -129.6 ps at SS in the functional mode, from
       ``res_out_ready`` to ``u_outport/g_stream[1].u_gate/u_cell/ENA`` (3
       endpoints, 220.2 ps in all): the gate's clock arrives at 0.60 ns
       against the port budget's reference of 1.02 ns, and the input net
       passes seven hold buffers before it forks, one of them (33 ps, at
       SS) from the fast-corner ECO, which times only the fast corner.
       Hold -137.6 ps at FF, -120.7 ps at TT and -90.9 ps at SS in both
       modes, worst from ``u_res_port/data[26]`` to the scan input of
       ``u_res_port/data[25]`` (31 endpoints at FF, 38 in shift): the
       second register's clock passes the ECO's two clock repeaters and
       reaches ``clkbuf_split_126/A`` with 0.56 ns of slew, 224 ps of
       delay in that buffer, which the ECO had timed without the new
       nets' wires (EST-0027)
   * - electrical
     - 7 of 13 items: 8 pins over 0.32 ns of slew at SS, 4 at TT and FF;
       the inputs of the leaf buffers ``clkbuf_split_125`` to ``128`` (up
       to 0.594 ns) and four outputs in ``u_feed`` (up to 0.346 ns)
   * - clocks
     - 8 of 13 items: port registers up to 190.2 ps from the mean arrival
       at SS (136 of 1,359 over 55.5 ps; the worst
       ``u_res_port/data[161]`` at 1.154 ns against a mean of 0.963 ns),
       176.0 ps at TT, 167.1 ps at FF; clock-pin slew up to 118.1 ps at TT
       against 60 ps at 5 of 11,797 pins (``u_sum_port/data[20]``)
   * - ir
     - 0 of 2 items: 1.559% on VDD and 1.635% on VSS against 1.5% (10.9
       and 11.4 mV), at the lanes' supply terminals, equal in the four
       lanes of a row. Run 012 read 7.0% and 2.7%; the dense M8 and M9
       mesh of ``062e934`` took the drop across the column and the channel
       under 7.0 mV (1.0%). The lanes' 85.6 mW each reach their M6 pins
       through the top's M7 straps (0.544 um at a pitch of 10.8 um)
   * - rtl
     - 5 of 6 items: 160 of 12,138 registers of ``u_row_stats.store``
       differ from the RTL, as in run 012
   * - size
     - 48,151 cells against 48,000, as in run 007
   * - lvs, routing
     - every measured item passed; each failed only because its pending
       row (run 012's misplaced lanes in the GDS, and the VDD rail shorts
       with the north lanes' obstructions) had nothing left to excuse.
       The rows are removed
   * - drc
     - 3 of 9 items, on 756 of the die's 3,780 windows (109 min): 550
       markers each of M1.W.1, M2.W.1, LIG.W.1 and LIG.LISD.OV.1, 1,100 of
       V1.S.2 and 17 of FIN.S.1, nearly all at x 54.0 um and 831.6 um from
       y 48.6 to 216.3 um, the west and east sides of the mirrored south
       row. There the top's row-end tap cells (1,604 of them) abut the
       lanes' edge cells, whose rails and fins stand 12 nm off the top's,
       since the row is raised 12 nm to put its M4 pins on track. The north
       row, on the row grid, has none. A lift of 0.54 um (two rows) also
       puts the M4 pins on track and keeps the rails and the 27 nm fin grid;
       it narrows the channel to 7.56 um against 8.1 um planned, or else
       the die grows 0.53 um, which its area goal does not allow. A gap between the top's rows and rails
       and the south row's sides is the other way, if the fin markers near
       the sides come from the abutment too
   * - levels
     - open: the lane's own verdict is OPEN
   * - record
     - error: ``runs/signoff.csv`` has no row for the top, since no top
       run has been made with ``--record``

Every other check passed: lock, placement, design, structure, grid,
crossings, equiv, macros, bench (14 of 14), parasitics, corners, coverage,
gatesim (22 of 22), power, mutants, exceptions, constrained and sdc.

The lane's sign-off ran again beside the top's, with the same result as
run 014: SIGNOFF OPEN, open on size and clocks (59.4 ps against 55.5 ps),
27 passed.

Own checks
----------

``make own-checks`` on the final databases and sign-off results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (Icarus)
     - 3 of 3 runs
   * - lane-bus latency of each lane (bench)
     - 33 of 33 items: 4 cycles in and 4 out in all eight lanes
   * - scan shift on the final netlists
     - the cell models, the lane's 2 chains and the top's 8 chains (12,653
       to 12,654 flops each): 11 of 11
   * - lane layout
     - 5 of 5: utilization 50.0%, SLVT 25.7% of 115,459 cells, every net
       routed (695.1 mm), nothing above M6
   * - top layout
     - 6 of 8: rows 33.8% full, column 44.8%, SLVT 20.0% of 76,871 cells,
       every net routed (780.5 mm), nothing above M7; failed: the middle
       channel 8.088 um against 8.1 um (the south row's lift), and the
       clock trunk on M4 and M5 instead of M6 and M7
   * - flat timing, both levels, every corner and mode
     - failed: setup -244.09 ps at SS (the same stream gate enable as the
       top's own -129.6 ps; u_act_port registers at -118.5 ps follow),
       -14.05 ps at TT, +109.80 ps at FF; hold -90.88, -120.72 and
       -137.64 ps at SS, TT and FF in both modes, as the top's own; clock
       insertion from the corner pin 1,158.5 ps at SS against 600 ps
       (AXI 936.3 ps against 700 ps), flat skew 478.3 ps against 100 ps
       (about 10 minutes and 19 GB a corner and mode)

``flow/verdict.py`` then printed each level's failing items and ``check
top_layout: FAIL``, ``check flat_timing: FAIL``, 4 of 8 own checks passed,
and the make ended with its error, as it does on any level that is not
signed off.

What this run shows
-------------------

* The top rebuilds from committed files and reaches sign-off's end with
  LVS and routing clean.
* The stream ports' gated leaves are the cause behind three classes:
  the slack items (an early gate clock and a late neighbour on the scan
  chain), the electrical items (the leaf buffers' inputs) and the clock
  items (port registers and clock-pin slew). Run 016 splits those gates
  before the tree.
* The ECO's clock-net repair inserts repeaters whose nets it times
  without wires, so that the hold repair that follows it sees a clock
  arrival up to about 150 ps early. The fast-corner session does not time
  the slow corner, so its hold buffers can cost setup there.
* The IR drop is now at the lanes' terminals, 0.06 and 0.14 points over
  the share; the top's M7 straps over the lanes are the next change to
  try.
