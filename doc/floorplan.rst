Pleiku-LNU floorplan
====================

Pleiku-LNU is laid out as a long rectangle. A column of top-level logic at
the west end holds the port registers, and two rows of four abutted lane
partitions fill the rest: ``u_lane0`` to ``u_lane3`` in the north row, upright,
and ``u_lane4`` to ``u_lane7`` in the south row, mirrored about the x axis. A
plain channel between the rows carries the clock trunk and the lanes' clock,
scan and lane-number pins, and a narrow strip at the east end takes the clock
entry and the ties of the far lanes' east inputs.

The RTL was frozen at commit ``2d0cdc3``, and the figures below are those of
the frozen RTL. The top's RTL change at ``b0d6faf`` adds a few registers to
the clocking and status logic and leaves both outlines as they are. The lane's floorplan takes the frozen outline
(``frozen_outline`` in the lane's settings) and only reports the outline
that the current netlist would give. The netlist synthesized with the
array-mapping hook would need 194.4 x 216.54 um at 54%, and fills the frozen
outline's core to 54.0%.

Lane outline
------------

The lane is as wide as its macro band and as tall as 54% utilization needs.
Utilization counts standard cells, taps and macros over the core area. The
cells are counted from the synthesized netlist, with the growth of the scan
swap and an allowance for what the flow adds later.

* The scan swap replaces every ``DFFHQNx`` by the ``SDFHx`` of the same drive,
  which is 0.27 um wider. The flow adds that growth exactly.
* The allowance is 20% of the scan netlist's cell area. It covers port
  buffers, electrical and timing repair, the clock tree, and the hold buffers
  at the SRAM inputs (about five buffers an input, 612 inputs a lane).
* Taps are estimated as one every 25 um of each row plus two end caps.

.. list-table:: Lane outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 106,652 cells, 11,117 flops, 13,166.0 um\ :sup:`2`
   * - Scan swap
     - +810.4 um\ :sup:`2`
   * - Cells with the 20% allowance
     - 16,771.8 um\ :sup:`2`
   * - Taps
     - 230.4 um\ :sup:`2`
   * - Macros (six 16.72 x 42 um, four 8.36 x 42 um)
     - 5,617.9 um\ :sup:`2`
   * - Core at 54%
     - 194.4 x 215.73 um (53.9%)
   * - Outline
     - 194.4 x 216.27 um

The width follows from the macro band (193.76 um) with at least 0.3 um at
each end, rounded up to the 5.4 um pitch of the M5 straps. Abutted lanes then
continue each other's strap pattern, and the width is also a whole number of
sites and M5 tracks. The height is rounded up to whole rows of 0.27 um. The
core spans the full width, so that the rows of abutted lanes meet, and stops
one row short of the north and south edges, so that the outer rails keep
their vias inside the lane.

The first plan of about 194 x 91 um assumed 26,000 cells and 3,900 um\ :sup:`2`
of cells after repair. The current RTL synthesizes to four times as many
cells, which makes the lane 2.4 times taller, and it is also far over the specification's cell limit of
52,000 a lane.

Macro band
~~~~~~~~~~

The ten macros stand in one band against the north edge, which is the
lane's outer edge in both rows. Every fakeram signal pin is on the macro's
west edge on M4, so the macros are paired: the west macro of a pair is
flipped (``MY``) to face east, the east macro stays ``R0`` to face west, and
the two share a pin channel of 12 um that opens south toward the logic.
The pairs stand back to back, west to east:

.. list-table::
   :header-rows: 1

   * - Pair
     - Width
   * - ``u_row_0_0``, ``u_row_1_0``
     - 45.44 um
   * - ``u_gamma_0``, ``u_gamma_1``
     - 28.72 um
   * - ``u_row_0_1``, ``u_row_1_1``
     - 45.44 um
   * - ``u_beta_0``, ``u_beta_1``
     - 28.72 um
   * - ``u_row_0_2``, ``u_row_1_2``
     - 45.44 um

Each pair holds the two ring halves of one field, or the two banks of gamma
or beta, so that the macros that are read together sit in different
channels. The flow finds each macro by its master and by the wrapper
instance above it. Rows are removed under the macros and for 2 um around
them. The 8 um of rows left in each pin channel keep their taps, so the read
data registers and the hold buffers can sit next to the pins.

Lane pins
---------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Placement
   * - ``cmd_in_0`` to ``cmd_in_3``, ``rsp_out_0`` to ``rsp_out_3``
     - West
     - M4
     - 668 pins spread over the logic band, 2 um above the south edge to
       2 um below the macro halo
   * - ``cmd_out_0`` to ``cmd_out_3``, ``rsp_in_0`` to ``rsp_in_3``
     - East
     - M4
     - At the height of the west partner
   * - ``clk``, ``scan_en``, ``test_mode``, ``lane_id``, ``scan_in``, ``scan_out``
     - South
     - M5
     - At a share of the width: ``clk`` in the middle, chain 0 from the
       west end to the middle, chain 1 from the middle to the east end

The lane bus passes through every lane. ``cmd_in_k`` (k = 1 to 3) is
registered once in a station and leaves as ``cmd_out_(k-1)``, and
``rsp_in_k`` (k = 0 to 2) leaves as ``rsp_out_(k+1)``. Each channel's bit
stands at the same height on both edges, so ``cmd_in_k``
of lane P+1 meets ``cmd_out_k`` of lane P, and ``rsp_out_k`` of lane P+1 meets
``rsp_in_k`` of lane P, pin on pin. The bits are ordered by bit and then by
channel (bit 0 of channels 0 to 3, then bit 1, and so on), so that a station
moves its bit by one slot only and its feedthrough runs nearly straight
across the lane. The pins sit on M4 tracks (3,504 slots for 668 pins an
edge). M4 alone is used because the mirrored south row can be put back on
the top's tracks for one layer only (see below).

The south row uses the same lane mirrored about the x axis, so its south
pins face the channel too, and its lane bus abuts the same way.

Top-level outline
-----------------

.. list-table:: Top-level outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width
     - Height
   * - Top column
     - 54.0 um
     - full height
   * - Lane rows
     - 4 x 194.4 um
     - 216.27 um each
   * - Middle channel
     - 777.6 um
     - 8.1 um
   * - East strip
     - 5.4 um
     - full height
   * - Margin at the north and south edges
     - full width
     - 0.27 um each
   * - Die
     - 837.0 um
     - 441.18 um (369,268 um\ :sup:`2`)

The column and the strip are multiples of 10.8 um and 5.4 um, so that every
lane sits on the sites, the M5 tracks and the M5 strap pitch of the top. The
channel is 30 rows (8.1 um), under the limit of 10 um. Its top row, whose
upper rail would lie on the north lanes' south edge and half inside their
M1 and M2 obstructions, keeps only its column and strip parts: in run 012
that rail shorted with all four north lanes and, having no via to the M5
straps, fed its cells from the column and the strip alone (7.0% of static
drop). A soft placement
blockage keeps logic out of it, since its only horizontal tracks are its
own (the lanes block M2 to M6); clock and repair buffers may still be placed
there. As in the lane, the
core stops one row short of the north and south edges, and the lanes stand
inside the core against those margins, since the detailed placer's checks
fail on a block that reaches below the core. The lanes are fixed
instances. The top's rows cover the column, the channel and the strip only.

The ports are on the west edge on M4 and M6, in three bands. The bits of
stream elements 0 to 3 and 8 to 11 are in the north band, the bits of 4 to 7
and 12 to 15 in the south band, and every other port (handshakes, ``_last``,
token, AXI4-Lite, resets, ``axi_phase`` and the test pins) in a middle band of
20% of the height. ``clk`` enters on M7 on the north edge over the east
strip.

Mirroring moves the south row's lane pins off the top's track grid. The
flow raises the row by the smallest step that puts its M4 pins back on the
M4 tracks (12 nm, to 0.282 um), which costs the channel one row of sites.
No single step would also align M6 pins, since the M4 and M6 track offsets
differ modulo 16 nm, so the lane's bus uses M4 alone.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top
   * - M1, M2
     - Rails, 0.018 um, on every row
     - Rails in the column, channel and strip
   * - M4
     - Macro supply pins, reached from M5
     - None
   * - M5
     - Straps 0.12 um, pitch 5.4 um; one more pair 0.35 um inside each end
       of every SRAM pin channel's rows, where no regular pair runs within
       1 um
     - As the lane, outside the lanes
   * - M6
     - Straps 0.288 um, pitch 5.4 um, and one more pair whose lower strap is
       centred 0.672 um below the core's north edge; the lane's supply pins
     - As the lane, outside the lanes
   * - M7
     - None
     - Straps 0.544 um, pitch 10.8 um, over the lanes' M6 pins
   * - M8
     - None
     - Straps 1.8 um, pitch 8.1 um
   * - M9
     - None
     - Straps 1.8 um, pitch 8.0 um, the top's supply pins

The M6 to M7 vias are cut at a pitch of 0.078 um and the M8 to M9 vias at
0.114 um, because the default arrays break the kit's cut spacing. Supply pins
are kept on M6 in the lane and M9 at the top only. The lane's extra pairs
serve the rows at the north edge and in the SRAM pin channels, which hold
the SRAM clock buffers: with the regular pitch alone, the last M6 pair lay
about 4 um below the north edge and four of the five channels had a single
M5 pair, and those buffers saw 0.60% of static drop (run 011).

The tile feeds only every fifth M9 strap of each net, at 40 um intervals
along it, so the top's M8 and M9 form a dense mesh that spreads the current
from those points. With straps of 1.6 um at 40 um (M9) and 21.6 um (M8), the
drop between the feed points alone reached 1.9% in the column and 2.9% at
the lanes' supply terminals (run 012), because M9 has a high sheet
resistance. The straps stay under 1.805 um, the width above which the
technology LEF requires two cuts on every via to them.

Port budgets
------------

Every lane port meets a register inside the lane with no logic at the edge,
and the register on the other side (a neighbour lane's station or a top
register) does the same. The path across the boundary is therefore split
evenly: the outside takes half the period, and the lane's budget is 555 ps
on each side.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Ports
     - Input and output delay
     - Against
   * - Lane, ``func``
     - Every port but ``clk``
     - 555 ps (min 0)
     - ``clk``, 1,111 ps
   * - Lane, ``shift``
     - Every port but ``clk``
     - 4,000 ps (min 0)
     - ``clk``, 10 ns
   * - Top, ``func``
     - Streams, ``axi_phase``, test pins
     - 445 ps (min 0)
     - ``clk``, 1,111 ps
   * - Top, ``func``
     - AXI4-Lite
     - 1,220 ps (min 0)
     - ``clk_axi``, 2,222 ps
   * - Top, ``func``
     - ``rst_n``, ``axi_aresetn``
     - 0, with a bound of 1,111 ps from the pin
     - ``clk``
   * - Top, ``shift``
     - Every port but ``clk``
     - 4,000 ps (min 0)
     - ``clk``, 10 ns

Port delays count from the mean clock arrival at the registers. In both
modes the setup uncertainty is 33 ps and the hold uncertainty 8 ps, and
cells and nets are derated by 5% early and late. The drivers are
``BUFx4_ASAP7_75t_L`` and the loads 10 fF. ``scan_en`` and ``test_mode`` are
held by case analysis: both 0 in ``func`` and both 1 in ``shift``.

The fakeram macros have a typical view only. Their delays are scaled by the
kit cells' own ratio between corners, the median over the 10,291 delay
arcs of the LVT libraries at the centre of their tables: 1.387 from typical to
slow and 0.764 from typical to fast. With the 5% variation on top, the macros
are derated by 1.46 late and 0.72 early in every corner. Figures that rest on
these views are estimates.

At the top, ``cmd_out_3`` of every lane that has a neighbour to the east is
held at 0 by case analysis, since the lane ties that channel low and the
station inputs that it feeds would otherwise have no launching clock.

The reset pins are asynchronous, and each passes a two-flop synchronizer in
every domain that reads it. Their paths have no hold check and a bound of one
core period from the pin, the longest bound that the specification allows.
The bound covers every path from the pins, so their outside delay is 0: the
AXI budget of 1,220 ps would by itself exceed it.

Scan
----

The flow swaps every flop for the kit's muxed scan flop after the
floorplan and stitches the chains by place after global placement. The lane
has two chains, split west and east at the median flop, and the top eight,
split north to south. Each chain snakes through 10 um columns. ``SDFH`` has
only an inverted output, so every link of a chain inverts. Top chain k runs
through half of its share of the top's flops, then through both chains of
``u_lane<k>``, then through the other half. Both scan ports of a chain thus
meet top flops in the west column, and the long links to the lane are
register to register. No chain may end on a reset synchronizer's first
stage.

Running the flow
----------------

Each stage reads the database of the one before and writes its own under
``build/flow/<level>``, with a record of its inputs' content beside it. A
stage runs again only when the content of one of its inputs has changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make lane-synth``
     - ``1_synth.v``, from OpenROAD-flow-scripts at the slow corner
   * - ``make lane-floorplan``
     - ``2_floorplan.odb``: outline, macro band, rows, ties
   * - ``make lane-pdn``
     - ``3_pdn.odb``: power grid, then the pins clear of its straps
   * - ``make lane-taps``
     - ``4_taps.odb``
   * - ``make lane-scan``
     - ``5_scan.odb``: scan flops in place of the plain ones
   * - ``make lane-global-place``
     - ``6_global_place.odb``
   * - ``make lane-stitch``
     - ``7_stitch.odb``: the scan chains
   * - ``make lane-place``
     - ``8_place.odb``: port buffers, repair and legal placement
   * - ``make lane-timing``
     - ``reports/timing.func.txt`` and ``timing.shift.txt``
   * - ``make lane-abstract``
     - ``abstract/``: the lane's LEF and its slow and fast timing models
   * - ``make lane-check``
     - The floorplan and scan check on ``8_place.odb``
   * - ``make lane-cts``
     - ``9_cts.odb``: clock tree, SRAM clock buffers, setup and hold repair
   * - ``make lane-cts-views``
     - ``views_cts/``: LEF and one timing model a corner from the tree
   * - ``make lane-global-route``
     - ``10_global_route.odb``: global route, repair on its parasitics, fill
   * - ``make lane-route``
     - ``11_route.odb``, with its DEF and netlist
   * - ``make lane-eco``
     - ``12_eco.odb``, with its DEF and netlist: the timing ECO on the routed lane
   * - ``make lane-final``
     - ``final.gds`` and ``final.odb``
   * - ``make lane-views``
     - ``views/``: the routed lane's LEF and timing models for the top

The top has the same targets with ``top-`` in place of ``lane-`` (its
detailed route is ``make top-detail-route``), ``make top-hold`` repairs its
hold after the tree, and ``make top-route`` adds a trial global route with
the lanes as abstracts. Its ECO is ``make top-eco``: ``12_eco_slow.odb``
repairs slew, setup and hold with the slow corner alone loaded, and
``12_eco.odb`` slew and hold with the fast corner alone, both on the
extracted routed top against the routed lane's views. ``make top-abutment``
then writes ``13_abutment.odb``: a wire 0.3 um long across each pair of
abutted lane pins, centred on the shared edge and inside both pin shapes,
since the router leaves those nets without a wire and extraction would give
them no parasitics. ``make top-final`` streams the GDS from it.

The clock-tree stage takes the SRAM clock pins off the clock net, builds the
tree on LVT buffers with clock wires estimated on M5 (in the lane with leaf
clusters of at most 20 registers within 15 um), moves each leaf buffer that
drives only registers and clock gates to their centroid where it stands 10 um
or more from it (the tree builder leaves a gated net's leaf buffers at its
branch points, up to 80 um from their registers, run 011), and then gives each
SRAM a BUFx8 of its own on the net above its nearest register leaf. It reads
the constraints again once the tree stands, so that port budgets count from
the mean register arrival, and repairs setup and then hold. Hold is repaired
in both modes with the kit's delay cells and a margin of 10 ps: shift is
taken as the functional constraints with ``test_mode`` at 1 and the scan
enable free, with the scan enable's own hold checks lifted. At the top,
hold is repaired in sessions of one corner each (``make top-hold``, the fast
corner first), because with both corners loaded the divided AXI clock gets
the slow corner's latency up to its divider at the fast corner too, and the
repair then mends misses that neither corner has; a session may add
buffers up to 35% of the instances. The top's clock stage
(``flow/top_clock.tcl``) builds the column's tree with the same leaf
clusters and leaf moves as the lane, and a repeater every 50 um along its
branch wires, since the stream port registers of one clock gate lie along
the whole west edge. It gives the wire from the port to the column root no
repair of its own, because the spur feeds the root, sizes each ICGx1 whose
subtree wire spans more than 25 um to ICGx4, stops if any clock buffer
drives nothing but the tree builder's dummy loads, and lays the trunk with
a double-width, double-spacing rule on M6 and M7. Leaves whose registers
spread over more than 40 um (half perimeter) are split along their length,
each part with a copy of the leaf buffer at its centroid fed from the leaf's
own input: at the stream ports the tree builder's clusters of 20 registers
spanned up to 357 um (run 012). The router may still take the trunk to M4
and M5: with every clock net that drives no register kept to M6 and M7, the
column tree's inner nets overflowed M7 at global route (run 013's first
start), so the clock layers stay M4 to M7. Global routing
holds back a quarter of every layer, repairs on the routed parasitics,
limits SLVT again and fills every row with the decaps and fillers of each
cell's own Vt before detailed routing. The GDS is merged by KLayout with the
LEF paths written relative to the DEF's folder, from which the reader
counts them: counted from elsewhere, the lane's LEF was not found, the
reader placed a lane of no height, and the GDS held the mirrored south lanes
216.27 um below their place (run 012). A macro that the reader does not
find now stops the stream. The lane's views are written one corner a
session from the lane's SDC without ``set_driving_cell``, with the tree's
insertion delay in the arcs. The top's tree, hold repair and routes use the
routed lane's views: the tree-stage views (``make lane-cts-views``) estimate
the lane's clock wires with the platform's default resistance and gave
565 ps from ``clk`` to ``rsp_out`` at SS against 401 ps once routed (run
012); they serve only to start the top before the lane is routed.
The abstract is written from the placed lane, one corner a session. Its
timing model leaves out the lane's clock insertion, because before the clock
tree that is the delay of one unbuffered net to every register, and the top
is timed with ideal clocks at this stage too. Top-level figures that rest on
the abstract are estimates.
``make ci-lane`` runs the lane through placement and the check. A stage
fails on a constraint that matches nothing, a port or endpoint without a
constraint, or an open supply net. You can set ``NUM_CORES`` (6 by default);
results repeat only at a fixed count.
