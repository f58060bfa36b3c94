The top's last ECO session: gate enables and early port registers
=================================================================

Run 021's top, signed off on its final database, failed setup at SS
(-83.9 ps at 9 gate-copy enables of the stream ports) and the port
registers' arrival (``u_res_port/data[256]`` 73.1 ps early at SS, 61.5 ps
at TT); both causes are traced in run 021's record. This run adds one
scripted ECO session on the routed top, ``flow/top_eco_last.tcl`` (stage
``eco-last`` of ``make top-eco``, after the three sessions of run 021 and
ahead of the abutment wires), and signs the top off again. The lane, the
top's RTL (``b0d6faf``) and every stage before ``eco-last`` are run 021's,
reused from the kept build folder (``make`` reported them up to date):

::

   make top-final NUM_CORES=6 -o lane-views -o lane-final -o lane-abstract
   signoff run signoff/lnu.toml --only <every check but drc> -j 8 --record --out build/signoff/lnu
   signoff run signoff/lnu.toml --only drc -j 6 --out build/signoff/lnu_drc

What the session does
---------------------

Its header gives the reasoning in full. In short:

* Gate enables. A gate enable that misses the 40 ps setup margin at SS is
  traced back along the worst input of each cell. Where that path starts
  with two or more buffers in a row (the hold buffers that registers on the
  same input need), the enable logic after them is copied up to the last
  point where its nets also feed registers, the first copy reads the
  output of the run's first buffer, and the loads that reach only gate
  enables move to the copies. The registers keep the hold buffers.
* Port registers. A port register more than 45 ps earlier than the mean
  arrival at SS gets a BUFx2 RVT stage in front of its clock pin, a stage
  at a time while it stays early; any data or scan input of those
  registers then under 10 ps of hold at FF gets a hold cell in front.

Both corners are loaded (slow for setup and arrival, fast for hold). The
whole-design slacks that the session prints with both loaded mix the AXI
clock's corners and are not sign-off figures.

The session's log (``build/flow/lnu/logs/12_eco_last.log``, 20.2 minutes at
12 threads):

::

   at detailed route, extracted
     slow     max slack -56.7 ps
   u_outport/g_stream[1].u_gate/u_cell_split4/ENA: setup -56.7 ps
       u_outport/_07736_ (NOR2x2_ASAP7_75t_SL) copied as eco_enable_copy_1
       u_outport/_07739_ (OR2x2_ASAP7_75t_SL) copied as eco_enable_copy_2
       u_outport/_07740_ (BUFx12f_ASAP7_75t_SL) copied as eco_enable_copy_3
       wire15100/A moves to eco_enable_copy_4
       wire4014/A moves to eco_enable_copy_4
       u_outport/_07741_ (INVx13_ASAP7_75t_SL) copied as eco_enable_copy_4
     u_outport/g_stream[1].u_gate/u_cell_split4/ENA: 4 cells copied after net15498, skipping 9 buffers
   u_outport/g_stream[0].u_gate/u_cell_split5/ENA: setup 0.8 ps
     ... 4 cells copied after net15500, skipping 9 buffers
   gate enables split off their buffers: 2
   port registers before:
     slow: port registers up to 73.1 ps from the mean of 905.1 ps, 2 over 55.5 ps
     fast: port registers up to 52.5 ps from the mean of 560.2 ps, 0 over 55.5 ps
   clock stages added in front of early port registers: 6
   port registers after (new nets timed without wires):
     slow: port registers up to 46.3 ps from the mean of 905.1 ps, 0 over 55.5 ps
     fast: port registers up to 33.4 ps from the mean of 560.2 ps, 0 over 55.5 ps
   hold cells in front of the delayed port registers: 7
   ECO: 21 new or resized cells, 0 swapped to another Vt in place, 38 nets to reroute
   cells beside the changed ones: 259, nets to reroute: 512
   routing violations: 0

The header's figures were then corrected (comments only: the gate
copies' clock arrivals, 718.2 to 843.7 ps, and the enables' hold slack,
165.9 ps or more) and the stage ran again from the same input at the same
12 threads (19.7 minutes): its database, DEF and netlist came out byte
for byte the same as the first time (sha256), so the abutment and GDS
stages were up to date and the sign-off below stands for the committed
script. A later cleanup of the script (an unused helper and variable
dropped, the gate enables listed once, the caps of three clock stages and
four hold cells stated in its header) ran the stage a third time (17.1
minutes), again byte for byte the same database, DEF and netlist, with
the same log but for times.

The registers that got clock stages are ``u_res_port/data[13]``,
``data[14]``, ``data[31]``, ``data[254]`` and ``data[256]`` (two stages);
the hold cells went in front of their data inputs (two at ``data[13]``
and at ``data[256]``). The route was clean at the first attempt (10.2
minutes of detailed route). The abutment stage gave 4,008 nets a wire
(0.4 minutes) and the GDS was streamed (0.6 minutes).

.. image:: pictures/top_final_022.png

*The top after the last ECO session (run 022), cell outlines and M2 to M5
as KLayout draws them at this scale: the west column, the middle channel,
and the eight lanes as their abstracts.*

.. image:: pictures/top_enable_copies_022.png

*M2 and M3 at x 21 to 27.5 um and y 235.5 to 239.5 um, where the eight
copied enable cells were legalized (``eco_enable_copy_1`` at 23.922,
237.060 um and ``_8`` at 26.136, 238.950 um).*

Sign-off
--------

``signoff run signoff/lnu.toml --only`` every check but drc, ``-j 8
--record``, beside the DRC run (27.8 minutes). It ended SIGNOFF FAIL with
23 checks passed; slack and clocks failed only on their rows of
``signoff/pending``, which named misses that no longer exist (every
timing and clock item passed, and the rows were then removed); open size
(48,288 logic cells against 48,000), rtl (the known 160 registers of
``u_row_stats.store``) and levels (the lane is OPEN on size); drc was
left to its own run. Figures, in its words:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 022
     - Run 021
   * - setup/func/SS
     - +0.014009 ns, act_in_valid to ``u_act_port/u_gate/u_cell_split7/ENA``
     - -0.083909 ns (9 endpoints)
   * - setup/func/TT, FF
     - +0.16544, +0.25559 ns
     - +0.087844, +0.18259 ns
   * - hold/func/SS, TT, FF
     - +0.014536 (``u_act_port/data[3]`` to ``u_res_port/data[256]/SI``),
       +0.012649, +0.007197 ns
     - +0.016944, +0.012649, +0.007332 ns
   * - output setup at SS, output hold at FF
     - +0.26378, +0.03069 ns
     - +0.26505, +0.031792 ns
   * - port_skew/func/clk at SS, TT, FF
     - 0.046511 ns (``u_sum_port/data[26]``, late), 0.036233 ns, 0.033953 ns;
       none over 0.05555 ns
     - 0.073093 (2 over), 0.061524 (1 over), 0.054069 ns
   * - clock-pin slew at TT
     - 35.009 ps
     - 35.009 ps
   * - electrical
     - pass: slew up to 0.3028 ns at SS (``u_act_port/_479_/A``), no pin over 0.32 ns
     - pass
   * - ir
     - VDD 1.2781%, VSS 1.418%
     - the same
   * - power
     - 702.676 mW
     - 702.667 mW
   * - wire length (record)
     - 805,584 um
     - 805,468 um
   * - routing, lvs, parasitics, corners, grid, macros, placement, sdc,
       constrained, exceptions, structure, crossings, equiv, design,
       bench, coverage, mutants, gatesim, goals
     - pass
     - pass

Own checks
----------

``make scan-check NUM_CORES=6`` on the final databases of run 021's lane
and this run's top (15 minutes, most of it Verilator building the top):
11 of 11 items, the cell models' check (28,784 comparisons), the lane's two
chains (5,589 and 5,590 flops) and the top's eight chains (12,654 flops
each, through the lanes' chains), each seen at the chain's output after as
many cycles as it has flops.

The top layout check (``flow/check_layout.py --level lnu`` on the final
database) passes 6 of 8 items, as in run 021: rows 33.3% and column 44.1%
full, SLVT 21.8% of 72,092 cells, every net routed (805.6 mm of signal
and clock wire), nothing above M7; it fails the two known items (the
middle channel 8.088 um against 8.1 um, the trunk on M4 and M5).

``make flat-timing NUM_CORES=6`` on run 021's lane and this run's top,
from their sign-off runs' netlists and SPEF (six sessions of 9 to 11
minutes and about 19 GB each, after the sign-off and beside the DRC and CI):
FLAT TIMING FAIL, as in run 015. The paths across the lanes' edges pass
(setup +16.82 ps, hold +0.64 ps at SS, the worst top to lane). The misses
are at the top's ports and in the clock budgets:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (top alone)
     - -113.79 ps (+14.01)
     - +70.61 ps (+165.44)
     - +179.59 ps (+255.59)
   * - hold, func (top alone)
     - -37.96 ps (+14.54)
     - -36.18 ps (+12.65)
     - -37.05 ps (+7.20)
   * - hold, shift (top alone)
     - -87.39 ps (+14.54)
     - -73.22 ps (+12.65)
     - -66.96 ps (+7.20)
   * - insertion of clk, corner pin to any register (600 ps)
     - 1,089.88 ps
     - 835.64 ps
     - 691.41 ps
   * - skew across both levels (100 ps)
     - 482.0 ps
     - 362.98 ps
     - 297.26 ps

The worst setup path runs from ``act_in_valid`` to
``u_act_port/u_gate/u_cell_split7/ENA``, and the worst hold paths end at
output ports (``res_out_data[211]`` in func, ``axi_arready`` in shift).
The top's port delays count from the mean register arrival, which is
905.05 ps at SS over the top's registers and 1,024.99 ps over all of them
in the flat design (the lanes' at 1,030.2 to 1,051.3 ps), so in flat
timing every input arrives 119.9 ps later and every output is required
119.9 ps later than in the top's own sign-off. The clock budgets are the
open item ``top_clock_tree``; its row in ``signoff/pending`` now carries
these figures.

A second sign-off run on the same database, started after the pending rows
were removed and beside the scan check and the DRC, was killed by the
kernel for want of memory (the sign-off process at 17 GB, with Verilator
building the top beside it) after gatesim; it was started again with only
the DRC and ``make top-views`` beside it. That run (26.1 minutes) ended
SIGNOFF PARTIAL: 25 passed; open size, rtl and levels; not applicable
frozen, antenna, rebuilt, faults and record (whose figures it wrote again
to ``runs/signoff.csv``, the same as the first run's); drc not run. Its
figures equal the first run's in the table above.

DRC
---

``signoff run signoff/lnu.toml --only drc -j 6 --out build/signoff/lnu_drc``
on the same database, beside the sign-off runs, the scan check, the views
and flat timing (119.1 minutes): FAIL, 3 of 4 items passed, the only
failure the pending row of run 019's markers (``lnu:drc``), under which
nothing failed any more; the row was removed. ``gds/wires`` and
``gds/cells`` pass (the GDS holds every wire, via, pin and cell of the
database), and the deck item passes: 258 rules ran on 756 of the die's
3,780 windows (the checker's draw; ``--seed`` draws others), and 848,676
markers lie in 18 rules that the checker does not judge, since stock
blocks break them too. No M6.W.3 marker was read in this draw; run 019's
two were at one trunk jog of run 017's layout, drawn 64 nm wide before the
trunk rule of ``e6370eb`` made it 0.16 um, and whether this draw covers
that spot was not looked up.

Hand-off
--------

``make top-views NUM_CORES=6`` on the final database (one session a view,
11.8 minutes of stages in all): the abstract LEF with 1,450 pins, a timing model a
corner (1,450 pins and 2,170 timing groups each, no arcs on the AXI4-Lite
channel ports, as listed in the README), and each mode's SDC at each
corner with plain port delays. ``make handoff`` then collected them with
the GDS, the netlist and DEF of the top, the SPEF of the last sign-off run
(one file a corner; the three are the same file, since one set of RC rules
serves every corner) and the lane's views into ``build/handoff``.

CI
--

``.ci/run`` on a clean clone of ``fa76be5`` with an empty HOME, beside flat
timing: exit status 0 after 1,822 s (the clone has no lock folder beside
it, so the lock item read N/A). Again on a clean clone of ``cf99b62``
(a comment of the Makefile changed), alone: exit status 0 after 1,927 s.
Again on a clean clone of ``7734514`` (the script's cleanup), alone: exit
status 0 after 2,058 s.
