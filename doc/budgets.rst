Pleiku-LNU budgets
==================

Pleiku-LNU is closed in two levels: the lane partition ``lnu_lane``, hardened
once and placed eight times, and the top level ``lnu``. Each level is timed,
clocked and checked on its own, so the core clock period, the clock tree, the
supply drop and the cell mix are split between them here. You close a level
against its own share. Every figure below is a budget. What the flow achieves
is reported by the flow and the sign-off tool, not in this document.

Clocks and derates
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 1,111 ps (900 MHz)
   * - AXI4-Lite clock ``clk_axi``
     - 2,222 ps, ``clk`` divided by two
   * - Shift clock (mode ``shift``)
     - 10,000 ps
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold, on every clock
   * - On-chip variation, cells and nets
     - 0.95 early, 1.05 late
   * - SRAM macros (``fakeram*`` cells)
     - 0.72 early, 1.46 late

The flow times both levels at the slow (SS) and fast (FF) corners of the kit.

The fakeram macros have a typical view only, so their delays are scaled to the
other corners by the ratio that the kit's own cells show. ``flow/derate_ratio.py``
reads the LVT libraries (INVBUF, SIMPLE, AO, OA and SEQ) at SS, TT and FF,
takes the delay at the centre of every ``cell_rise`` and ``cell_fall`` table,
and gives the median ratio over the 10,291 arcs that it finds.
The 5% variation is then applied on top and the result rounded outward.

.. list-table::
   :header-rows: 1

   * - Step
     - Late
     - Early
   * - Median ratio to typical, slow and fast
     - 1.387
     - 0.764
   * - With the 5% variation
     - 1.456
     - 0.726
   * - In the lane's constraints
     - 1.46
     - 0.72

The same pair is used in every corner and in both modes, because the macros
have one view. Note that the script's last line prints the medians, kept at
least 10% away from typical, without the 5% variation (1.39 and 0.76). The
constraints use the values in the table. The top reads the SRAMs only through the lane's timing
model, which is written under the lane's constraints and so carries the same
derate. Every timing, power or supply figure that rests on the SRAM views is an
estimate.

Top-level ports
---------------

Port delays count from the mean clock arrival at the level's registers, so the
clock insertion to the port registers cancels. Before a clock tree exists the
mean arrival is that of the ideal clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input and output delay
     - Against
   * - ``func``
     - Streams, ``axi_phase``, test pins
     - 445 ps (min 0)
     - ``clk``
   * - ``func``
     - AXI4-Lite channels
     - 1,220 ps (min 0)
     - ``clk_axi``
   * - ``shift``
     - Every port but ``clk`` and the resets
     - 4,000 ps (min 0)
     - ``clk``
   * - ``func``, ``shift``
     - ``rst_n``, ``axi_aresetn``
     - 0 ps input delay on the ideal clock, at most 1,111 ps from the pin
       (``set_max_delay``), no hold check
     - ``clk``

At both levels, inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load
10 fF. The reset pins pass a two-flop synchronizer in every domain that reads
them, so they are bounded by one core period from the pin rather than budgeted
against a clock, and they have no hold check. Their outside delay is given on
the ideal clock because the bound ignores clock latency. Counted from the
registers' mean arrival (about 1.1 ns at SS) the bound could not be met.

Lane ports
----------

Every lane port but ``clk`` meets a register inside the lane with no logic in
between, and the register on the other side of the pin (a station in the
neighbouring lane, or a top-level register) is meant to do the same. The path
outside the lane is therefore given 50% of the period, and the lane's input
and output delays are 555 ps (min 0) in ``func`` and 4,000 ps in ``shift``.

Across an abutment there is no wire between the pins, so the outside of one
lane is the inside of the next. A command bit that leaves a station in lane P
and enters the station in lane P+1 is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Checked in
     - Setup budget
   * - Station clock to output in lane P, wire to its east pin
     - Lane P, output delay 555 ps
     - 1,111 - 555 - 33 = 523 ps
   * - Wire from the west pin of lane P+1 to its station, with setup
     - Lane P+1, input delay 555 ps
     - 1,111 - 555 - 33 = 523 ps
   * - The whole hop
     - Flat timing only
     - 1,111 - 33 = 1,078 ps

The two shares add to 1,046 ps, which leaves 32 ps of the flat budget unused.
That margin covers the spread of up to 30 ps between the lanes' clock pins,
which neither lane sees. For hold, each side is checked against a minimum delay
of 0 with 8 ps of uncertainty, so the split guarantees 16 ps where a 30 ps
spread needs 38 ps. Hold across an abutment is shown only by a flat run.

Note that two groups of top-level paths carry logic on the top's side of a
lane pin. Channel 3 into ``u_lane0`` and ``u_lane4`` (the far lanes' channel,
with no equalizing register) is driven through the half-select and the row
controller's take logic, and the statistics words from the lanes feed clock
gate enables through a compare. The top is timed against the lane's timing
model, so these paths are held to what the lane leaves of the period, not to
555 ps.

Clock tree
----------

Insertion is counted from the ``clk`` pin at the northeast corner. The lane
clock pins are the boundary between the two levels.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
   * - Insertion to any flop or SRAM clock pin
     - 600 ps
   * - Insertion to the AXI4-Lite registers, behind the divider
     - 700 ps
   * - Of the 600 ps, top tree to the lane clock pins
     - 420 ps
   * - Of the 600 ps, lane clock pin to a flop or SRAM
     - 170 ps
   * - Skew across both levels
     - 100 ps
   * - Of the 100 ps, inside a lane
     - 40 ps
   * - Of the 100 ps, spread of the lane clock-pin arrivals
     - 30 ps
   * - Of the 100 ps, top flops from the lanes' mean arrival
     - 30 ps

The two shares of the insertion add to 590 ps and leave 10 ps of the 600 ps
unassigned. A top register and a lane register on either side of a lane pin
then see the clock within the skew budget, as the lane port split above
assumes.

Flat timing (``make flat-timing``, one of the project's own checks) times both
levels as one design from their final netlists and parasitics, with the clocks
propagated. In every corner and mode it fails when the insertion from the
``clk`` pin to any register or SRAM exceeds 600 ps, when the insertion to the
registers behind the divider exceeds 700 ps (mode ``func``), or when the skew
over the registers of both levels, SRAMs left out, exceeds 100 ps. It also
tabulates the latency and skew of each lane and of the top's registers, but the
shares of the two limits are not checked. The sign-off tool reports latency and
skew for the registers of one level at a time.

Supply drop
-----------

.. list-table::
   :header-rows: 1

   * - Share
     - Limit, of the supply
   * - Inside a lane, from its M6 supply pins
     - 0.5%
   * - At the top, from its M9 supply pins to the lanes' M6 pins and the top's
       own cells
     - 1.5%
   * - In all
     - 2%

Each SRAM is counted as 2.5 mW at full activity, which makes 25 mW for the ten
macros of a lane and 200 mW for the unit. These are estimates, because the
fakeram macros have no power view. The sign-off tool checks each level against
its own share.

Threshold voltage mix
---------------------

Both levels are mapped with LVT, RVT and SLVT cells. At most 28% of the cells
of each level may be SLVT. The flow holds the share to 27% at placement, after
the clock tree and after global routing, by swapping the SLVT cells with the
most slack to LVT. The floorplan check of the placed level and the layout check
of the routed level count the level's own standard cells, leaving out taps,
fillers and the lanes, and fail when more than 28% of them are SLVT.
