The top's DRC, the lane rebuilt, and two repairs in the top's ECO
=================================================================

One session on the machine of runs 017 and 018 (AMD EPYC, 15 cores,
48 GB). Four pieces of work ran side by side: the top's DRC on run 017's
final layout, in a folder of its own; the lane's ECO, GDS and views in the
main build folder with the flow of ``96bbe6c``; scratch trials of two
repairs in the top's ECO on run 018's second-ECO database; and, once the
lane's views were written, the top from its clock tree in the main build
folder (``make top-final NUM_CORES=6``).

The top's DRC
-------------

Run 017's top had reached GDS with its rows and rails kept 0.216 um from
the mirrored south row's sides (``22e3136``), but its sign-off had left
drc out. The DRC ran in this session on copies of run 017's final
database and GDS and of the lane's run-017 views, with a scratch copy of
the sign-off configuration that points at those copies and sets
``patience = 8`` (the committed one has 4), as ``signoff run ... --only drc
-j 8``:

::

   FAIL  drc          3 of 4 items passed, 11926 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (32.49, 224.59) in lnu, (32.28, 224.59) in lnu; stock blocks have none
           note: the deck ran on 756 of the die's 3780 windows; --seed draws others
           note: 869408 markers lie in 18 rules that stock blocks break too, and are not judged

The GDS holds every wire, via, pin and cell of the database (gds/wires and
gds/cells pass). Run 015's markers at the south row's sides (550 each of
M1.W.1, M2.W.1, LIG.W.1 and LIG.LISD.OV.1, 1,100 of V1.S.2, 17 of FIN.S.1 on
the same number of windows) are gone. The two markers left are the two
ends of one shape: a 0.144 um M6 jog of the trunk net
``clknet_divider_delay6`` (``NEW M6 ( 32316 224592 32 ) ( 32460 * 32 )``
in the DEF), drawn 64 nm wide by the ``clock_trunk`` rule, which doubles
the width on M6 and M7. The deck bars every even multiple of M6's and M7's
32 nm (M6.W.3, M7.W.3), and the technology LEF's width table for both
allows 0.032 um and then 0.16 um. Run 017's 37 trunk nets ran on M4 and M5
but for two M6 pieces and one M7 piece.

.. image:: pictures/top_m6_jog_019.png

*Run 017's top at x 30.5 to 34.3 um and y 223.4 to 225.8 um, M4 (green),
M5 and M6 (orange): the short, wide M6 jog near the middle is the one
that the deck marks.*

``e6370eb`` gives the trunk rule a width of 0.16 um on M6 and M7 (spacing
still doubled). The other 3,024 windows have not been read.

The lane
--------

``make lane-views NUM_CORES=6`` ran the lane's ECO (eight threads), GDS
and views again in the main build folder, since ``flow/lane_eco.tcl`` and
``flow/eco.tcl`` had changed since run 017 (``96bbe6c``, comments in
``bbd86e6`` and ``c14a1ec``). The ECO's log matches run 018's trial line
for line: 163 clock cells swapped to SLVT, 228 new or resized cells, the
route stopped on DRT-1231 at its first attempt, left 13 nets unrouted at
its second and was clean at its third (about 108 minutes, beside the top's
DRC). Its ``12_eco.def``, ``12_eco.v`` and ``12_eco.odb`` are byte for
byte run 018's, and so are its LEF and its three Liberty views; the GDS
differs only in its header's date. So run 018's sign-off of the trial lane
stands for this layout (SIGNOFF FAIL only on the pending row lnu_lane:clocks,
since removed; open on size; port registers within 37.7 ps of the mean at
SS). The lane's sign-off was not run again in the main build folder in
this session.

The top's port registers
------------------------

Run 017's sign-off read 85 of the top's 1,359 port registers more than
55.5 ps from the mean clock arrival at SS, the worst 68.6 ps early. A
scratch script (run 018's second-ECO database ``12_eco2.odb`` with its own
extraction, the slow corner alone, the sign-off SDC helper's
``::clock_arrival``) reads the same: mean 928.3 ps, port registers from
-68.6 to +45.8 ps, 85 over on the early side and none on the late side.
The early ones sit below the port units' split clock gates, for example
``u_act_port/data[254]`` at -60.5 ps behind
``clkbuf_2_0__f_u_act_port/data_clock_split3``,
``clkbuf_0_u_act_port/data_clock_split3`` and the gate
``u_act_port/u_gate/u_cell_split3`` (ICGx4), all LVT.

Swapping the LVT clock cells whose registers all arrive more than 30 ps
early to their RVT twins (same footprint and pins) and timing again in the
same session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells swapped
     - Port registers from the mean, SS
     - Setup, SS
     - Hold, SS
   * - none (run 018's second-ECO database)
     - 0
     - -68.6 to +45.8 ps (mean 928.3 ps), 85 over 55.5 ps
     - +3.4 ps
     - +15.8 ps
   * - every such cell
     - 340
     - -39.0 to +39.4 ps (mean 934.6 ps), none over
     - +3.3 ps
     - -5.7 ps (incremental timing); -14.3 ps after a full update
   * - the same, the 19 cells above the AXI clock's divider kept
     - 333
     - within 39.4 ps (mean 934.7 ps), none over
     - +3.3 ps
     - -5.7 ps at three scan inputs in ``u_outport`` (full update)

The second row found a fault in the ECO's timing rather than in the
design: after the swap, OpenSTA's incremental update kept the AXI clock's
source latency from before it (760.1 ps), where ``sta::delays_invalid``
and a full update read 808.5 ps, since the swap had slowed the divider's
delay chain (``clkbuf_divider_delay1`` to ``6``). The hold repair that
followed worked from the stale figure and read +10.4 ps after its repair,
while the same database read -14.3 ps from ``u_stats/g_lane[5].
g_word[2].word[28]`` to the scan input of ``u_axi_regs/epsilon[6]``
once every delay was invalidated (a scratch script that swapped, reported,
invalidated and reported again). The plan puts the divider on an early
tap, so its cells are kept out of the swap.

``eb8ab43`` puts the swap into the top's first slow-corner ECO session
(``flow/top_eco_first.tcl``, which sets ``swap_early_subtrees`` and runs
``flow/top_eco.tcl``), before the slew, setup and hold repairs, and
invalidates every delay after it and after the clock slew repair. Only the
first session swaps, so that the fast session after it repairs the hold
misses that the swap makes at FF.

The top's slew misses
---------------------

Run 017's sign-off read 10 pins over 0.32 ns at SS and 11 at FF, and the
sign-off of run 018's second-ECO database 2 at SS and 11 at FF. Traced in
scratch sessions (the fast corner alone, the database's own extraction):

* at FF the 11 pins are scan-enable pins of ``u_row_stats`` registers on
  ``net3640``, driven by ``wire3649`` (BUFx24, RVT), which the scan enable
  reaches through ``scan_en_input2174`` (BUFx16f) and ``load_slew3670``
  (BUFx24). The driver's output switches in 21.7 ps and the far pins see
  329.3 ps: the wire's own delay. On the fast session's input database
  (run 017's ``12_eco_slow.odb``, its extraction) the same pin read
  293.4 ps, with nearly the same wire capacitance (21.9 fF against
  20.3 fF), so the last reroute made the net more resistive;
* at SS the two pins are the outputs of ``u_feed/_2440_`` and
  ``u_feed/_2436_``, AO21x1 (SLVT) driving the lanes' channel inputs;
* the fast session's ``repair_design`` in run 017 repaired no net: it
  times the nets that it would change without wires (EST-0027), and the
  session read no pin over the limit before its repair.

``3d78a7d`` adds ``repair_signal_slew`` to ``flow/top_eco.tcl`` after
``repair_design``: the pins over 300 ps by the session's extracted timing,
a weak driver sized up a step in its own Vt (registers and the lanes
aside), a fast driver's far pins moved to a new buffer at their centroid
(half way to a single pin). Trials on run 018's second-ECO database,
without routing:

.. list-table::
   :header-rows: 1

   * - Corner, limit
     - Pins over the limit
     - Changes
     - Left over the limit, by the ECO's own timing
   * - SS, 300 ps
     - 73
     - 7 drivers sized (``u_feed/_2440_``, ``_2436_``, ``_2438_`` AO21x1
       to AO21x2, four INVx1 to INVx2), 7 nets buffered (among them
       ``net3640``, 21 pins)
     - 12, behind ``u_feed``'s AO21x2 cells, which have no stronger twin
   * - FF, 290 ps (an earlier draft's limit)
     - 63
     - 9 nets buffered
     - 0

That timing gives the new nets no wires, and a net that loses pins keeps
its old extracted wires until the next extraction, so these are no more
than a test that the code runs; neither repair has yet been through a
routed ECO or sign-off.

In the first SS trial the check was made with a design-wide limit, which
also judged the lanes' input pins: ``u_lane0/cmd_in_3[9]`` read 369.0 ps
at SS behind ``u_feed/_2458_`` (AO21x2, RVT, 290.0 ps at its output),
and four more pins of ``u_lane0/cmd_in_3`` were over 320 ps. The lane's
Liberty views carry no transition limit, so sign-off's electrical check
of the top does not judge those pins, and the lane's own sign-off assumes
a BUFx4 driving each input. The same timing with a design-wide limit of 320 ps read 29 lane
inputs over it at SS: ``scan_en`` of every lane (476 to 1,198 ps),
``test_mode`` of every lane (350 to 984 ps), ``scan_in[0]`` of lanes 2,
3, 5 and 6 (328 to 370 ps), and seven channel inputs of ``u_lane0`` (320
to 369 ps).

``95a5d47`` writes the kit's 320 ps as ``max_transition`` on every input
pin and bus of the lane's abstract and routed views
(``flow/view_limits.tcl``). With views so written and no design limit, the
same timing read the same 29 pins, where the views without it read none.
The top then reran from its floorplan: its placement's repair found 589
slew and 8 capacitance violations and inserted 1,529 buffers, after which
a scratch timing of the placed top (placement parasitics, SS) left eight
lane inputs over the limit, all ``test_mode`` (2.0 to 4.3 ns), since the
placement's repair frees only the scan enable; the tree stage's repair,
which frees both test inputs, left none (timing of the tree stage's
database, SS).

The top from its tree
---------------------

The lane's views changed, so ``make top-final NUM_CORES=6`` was started
once they were written; it was restarted twice: from the floorplan when
``95a5d47`` changed the views' limits, and from the tree when
``e6370eb`` changed the trunk rule (the hold and global-route stages of
the second start were stopped). The figures of the third start are in
the README's status as far as it got by the end of the session; its
stages' databases stay in the build folder for the next session.

The scan shift check (``tests/scan/run.sh``, in a folder of its own) ran
on run 019's routed lane and run 017's routed top: the lane's two chains
(5,589 and 5,590 flops) and the top's eight chains (12,653 and 12,654
flops, each through two lane chains) passed, 11 of 11 items with the cell
models' check.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on
``e6370eb`` in 4,175 s, exit status 0, beside the top's hold repair and
global route.

The third start of the top passed its tree stage (37 trunk nets with the
clock_trunk rule) and hold repair (13,539 hold buffers in the fast-corner
session, 608 and then 1 in the slow-corner one; run 017: 13,626, 608
and 1) and global route (66 minutes): overflow 0 on every layer, 897.9 mm
of wire, setup -102.7 ps at SS before the stage's repair and -5.9 ps
after it (run 017: -106.6 and -31.9 ps). The stage's hold figure, -409.2 ps
after repair, comes from a session with both corners loaded, where the
divided AXI clock's latency mixes them (the reason hold is repaired one
corner a session), and was not compared with run 017's, which the record
does not hold. Its detailed route was started and stopped at the end of
the session, to be run again from the global-route database.
