Pleiku-LNU integration
======================

Pleiku-LNU is the fused dropout, residual-add and layer-norm unit of one
compute tile. You place it in the tile as one hard block, ``lnu``, built on
ASAP7 for a 900 MHz core clock. Inside the block are two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``lnu``
     - One
     - Stream port registers, row controller (``u_rows``), parameter broadcast
       (``u_broadcast``), lane feed (``u_feed``), statistics and reciprocal
       root (``u_stats``, ``u_row_stats``), output assembly (``u_outport``),
       AXI4-Lite registers (``u_axi_regs``, ``u_core_config``), clocks and
       resets (``u_clocking``)
   * - Lane partition
     - ``lnu_lane``
     - ``u_lane0`` to ``u_lane7``
     - Lane-bus stations, parameter sets, pass 1 and pass 2, statistics, ten
       SRAM macros

The lane is hardened once. ``u_lane0`` to ``u_lane3`` stand upright in the
north row and ``u_lane4`` to ``u_lane7`` are mirrored about the x axis in the
south row, with a column of top-level logic at the west end. The outline is
derived in :doc:`floorplan` from the RTL frozen at commit ``2d0cdc3``.

Ports
-----

The ports, streams and registers are specified in :doc:`interface`. Every port
except ``clk`` is on the west edge on M4 and M6, with the stream bits in a
north and a south band and every other port in a middle band. The timing
budgets of the ports are in :doc:`budgets`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - Port on the north edge at the northeast corner, on M7 over the east
       strip
     - 1,111 ps
   * - ``clk_axi``
     - ``clk`` divided by two in ``u_clocking``, through the test clock
       multiplexer ``u_axi_clock_mux``
     - 2,222 ps

Note that ``clk`` enters at the far end of the block from the ports, so the
tile's clock must be brought to the northeast corner. ``clk_axi`` is made
inside the block, and the tile sees it only through ``axi_phase``, a registered
output that is high in exactly the ``clk`` cycles that end on a ``clk_axi``
rising edge, during a reset as well. The ``clk`` edges that end such a cycle
are the ``clk_axi`` rising edges, so the AXI4-Lite master changes its outputs
and samples the responses at those edges only. ``clk_axi`` keeps running
through every reset, power-on included. After a joint reset (both synchronized
resets asserted at once) the divider is held low for one ``clk`` cycle, which
can stretch one low phase of ``clk_axi`` by a ``clk`` cycle. The master must
therefore follow ``axi_phase`` rather than count ``clk`` cycles. The exact
timing is given in the Resets section of :doc:`interface`.

Resets and start-up
-------------------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both are
active low and asynchronous at the pin, and each is synchronized in every
domain that reads it. Software must follow one of the sequences below.

Power-on:

#. Hold ``rst_n`` and ``axi_aresetn`` low together with ``clk`` running. The
   testbenches hold them for 16 to 20 cycles.
#. Release both together. A ``clk_axi`` rising edge falls on the fifth rising
   edge of ``clk`` after the release, and the AXI domain stays in reset through
   that edge and the three ``clk_axi`` rising edges after it.
#. Read ``STATUS`` until ``READY`` is set (0x30).
#. Write ``MODE``, ``WIDTH``, ``RATE``, ``SEED_LO``, ``SEED_HI``, ``STEP`` and
   ``EPSILON``.
#. Write ``CONTROL`` with ``COMMIT`` and ``RUN_SET``. Check that ``STATUS``
   shows ``CONFIG_VALID`` and not ``COMMIT_ERROR``.
#. Send a parameter row on ``act_in``, then the data rows.

Restart after a core reset:

#. Hold ``rst_n`` low across at least three rising edges of ``clk``. Rows in
   flight are dropped, the stream ``ready`` and ``valid`` outputs stay low, and
   ``RUN`` and ``LAST_ERROR`` are cleared. The registers, ``COMMIT_ERROR`` and
   the active configuration are kept, and the AXI4-Lite slave stays usable.
#. Restart every stream source at a row boundary. Rows that were in flight
   must be sent again.
#. Read ``STATUS`` until ``READY`` is set.
#. Write ``CONTROL`` with ``RUN_SET``, and with ``COMMIT`` if you changed the
   configuration.
#. Send a parameter row, then the data rows. The testbench does this after
   every restart, and the interface does not state that gamma and beta
   survive a core reset.

Reconfiguration after an AXI reset:

#. Hold ``axi_aresetn`` low across at least two rising edges of ``clk_axi``
   (four ``clk`` cycles). The configuration registers return to their
   defaults, ``CONFIG_VALID`` and ``COMMIT_ERROR`` are cleared, and the AXI
   channels are held not ready. A request whose response has not been taken
   when the reset acts is never answered, and the master must abandon it. Rows
   that have started finish with their own configuration, and no new row
   starts.
#. After the release, write the whole configuration again and then
   ``CONTROL`` with ``COMMIT`` and ``RUN_SET``, as at power-on. Rows resume
   once ``CONFIG_VALID`` is set.

Scan
----

Full scan uses the kit's muxed scan flops at both levels. ``scan_en`` and
``test_mode`` are both 0 in functional use. In shift both are 1, the clock runs
at up to 100 MHz, and ``test_mode`` also gives the AXI registers ``clk`` in place
of ``clk_axi``. The clock gates take their test enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Order
   * - Lane
     - 2
     - Split west and east at the median flop. Pins ``scan_in[1:0]`` and
       ``scan_out[1:0]`` on the south edge
   * - Top
     - 8, on ``scan_in[7:0]`` and ``scan_out[7:0]``
     - Top chain ``k`` runs through half of its share of the top flops (split
       north to south), then chains 0 and 1 of ``u_lane<k>``, then the rest of
       its share

The flow swaps in the scan flops after the floorplan and stitches the chains
after global placement, so the RTL ties ``scan_out`` to 0. Each chain snakes
through 10 um columns. The kit's scan flop has only an inverted output, so
every link of a chain inverts, and the pattern generator must know each flop's
polarity. Only shift is constrained. Capture with ``test_mode`` set runs the
AXI registers on ``clk`` and has no constraints yet.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are on
M9 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top level
   * - M7
     - Straps 0.544 um at a pitch of 10.8 um, over the lanes' M6 supply pins
   * - M8
     - Straps 1.8 um at a pitch of 8.1 um
   * - M9
     - Straps 1.8 um at a pitch of 8.0 um, the first centred at x = 10 um,
       which are the block's supply pins

The lanes' own grid ends at M6, and the rest of the grid is in
:doc:`floorplan`. Power enters at the tile grid's connection points on M9. They
are taken as every 40 um in both directions, on every fifth M9 strap of each
net (VSS from x = 10.0 um, VDD from 14.0 um), which is an assumption that the
tile must confirm, together with the offset of its grid. The supply drop is
budgeted at 1.5% at the top and 0.5% in a lane. The sign-off configuration
feeds each net at those points alone (``signoff/lnu.power.toml``, written by
``make top-power-sources``).

Hand-off views
--------------

``make handoff`` builds the views below from the final databases and the
sign-off runs' extractions into ``build/handoff/lnu`` and
``build/handoff/lnu_lane``. The tile places ``lnu`` as one hard block and
needs only the first folder. The lane's views are there for a flat check.

.. list-table::
   :header-rows: 1

   * - View
     - Use in the tile
     - File in ``build/handoff/lnu``
   * - GDS
     - Assembly
     - ``final.gds``, with the lanes' layout merged in
   * - LEF
     - Placement and routing
     - ``lnu.lef``, an abstract with the pins and the obstructions of every
       routing layer that the block uses
   * - Liberty
     - Timing
     - ``lnu_slow.lib``, ``lnu_typical.lib`` and ``lnu_fast.lib``, timing
       models from the routed and extracted block, one corner each, with the
       clock tree's insertion delay in the arcs and the test pins free. The
       AXI4-Lite ports have no arcs in them, since ``clk_axi`` is made inside
       the block and the model writer takes no generated clock, so those
       ports are timed only from the netlist with the SDC
   * - Netlist
     - Gate simulation, LVS, flat timing
     - ``13_abutment.v``, the routed top with the lanes as instances, and its
       DEF ``13_abutment.def``
   * - SPEF
     - Flat timing
     - One file a corner from the sign-off extraction
   * - SDC
     - Timing of the block alone
     - ``lnu.func.CORNER.sdc`` and ``lnu.shift.CORNER.sdc``: the constraints
       that the block is closed with, each port delay moved from the
       registers' mean clock arrival to the clock's ideal edge at that corner,
       so that a timing tool reads them without the sign-off command's
       procedures

The fakeram SRAM macros have typical views only, so every timing, power and
supply figure that rests on them, including those in the views above, is an
estimate.
