Pleiku-LNU interface
====================

This document gives what you see at the ports and registers of ``lnu``. It is
complete enough to verify the unit from. The arithmetic of every output element
is in :doc:`specification`.

Ports
-----

All ports except ``clk`` are on the west edge. Every stream port and the
``axi_`` ports are synchronous: the streams to ``clk``, the AXI4-Lite slave to
``clk_axi``, which is ``clk`` divided by two inside the unit. ``axi_phase``
shows that clock's phase at the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous at the pin
   * - ``act_in_valid``, ``act_in_ready``
     - in, out
     - 1
     - Activation (forward), output gradient ``dy`` (backward), handshake
   * - ``act_in_data``
     - in
     - 256
     - 16 BF16 elements, element ``j`` in bits ``[16j+15:16j]``
   * - ``act_in_last``
     - in
     - 1
     - Last beat of a row
   * - ``act_in_param``
     - in
     - 1
     - On a row's first beat: the row is a parameter row
   * - ``act_in_token``
     - in
     - 32
     - On a row's first beat: the row's token for the mask
   * - ``res_in_valid``, ``res_in_ready``, ``res_in_data``, ``res_in_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - Residual stream (forward), residual-stream gradient (backward)
   * - ``sum_in_valid``, ``sum_in_ready``, ``sum_in_data``, ``sum_in_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - Saved residual sum (backward only; ready stays low in forward mode)
   * - ``norm_out_valid``, ``norm_out_ready``, ``norm_out_data``, ``norm_out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - Normalized row (forward), activation gradient (backward)
   * - ``res_out_valid``, ``res_out_ready``, ``res_out_data``, ``res_out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - New residual (forward), residual gradient (backward)
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``axi_phase``
     - out
     - 1
     - High in exactly the ``clk`` cycles that end on a ``clk_axi`` rising
       edge, also during a reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains

Streams
-------

A transfer takes place on a rising edge of ``clk`` where ``valid`` and
``ready`` are both high. ``valid`` must not fall, nor the data change, until the
transfer. Every ``ready`` and every output comes from a register.

A data row is W/16 beats. In forward mode a beat is taken from ``act_in`` and
``res_in`` together; in backward mode from ``act_in``, ``res_in`` and
``sum_in`` together. A parameter row is W/8 beats on ``act_in`` alone: W gamma
values, then W beta values, in element order. Gamma and beta stay, by element
index, until the next parameter row, and a ``COMMIT`` does not change them.
Rows are taken in order, and each data row produces W/16 beats on each output
stream, in the same order. The two output streams are independent: one can
run ahead of the other by the depth of its slack buffer. A parameter row
produces no output.

The ``_last`` inputs are checked against W. A beat whose ``_last`` disagrees
with its position sets ``STATUS.LAST_ERROR``; the row still ends after W
elements. ``_last`` outputs are high on the final beat of each row.

Sustained rate: an 8,192-wide row every 1,024 cycles, one beat every two cycles
on every stream. Narrower rows run at the figure given in the specification's
throughput section.

Registers
---------

The registers are 32 bits wide at byte addresses; ``axi_wstrb`` must be all
ones (a write with other strobes is ignored and answered ``SLVERR``). An
address that is not listed answers ``SLVERR`` and reads 0. Bits outside a
register's fields read 0 and are ignored on writes. A write to ``STATUS`` is
ignored and answered ``OKAY``.

Configuration registers are staging registers. A write to ``CONTROL`` with
``COMMIT`` set copies all of them at once into the active configuration. A row
captures the active configuration when it starts, which is when its first beat
leaves the input port registers, before its second beat is transferred. A
register write therefore never changes a row that has started, and a row never
sees half of an update.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - Bit 0 ``COMMIT``: copy the staging registers into the active
       configuration. Bit 1 ``RUN_SET``, bit 2 ``RUN_CLEAR``: set or clear the
       run bit. Bit 3 ``ERROR_CLEAR``: clear ``LAST_ERROR`` and
       ``COMMIT_ERROR``. Reads 0
   * - 0x04
     - ``STATUS``
     - R
     - 0x30 once the core is out of reset
     - Bit 0 ``CONFIG_VALID``, bit 1 ``RUN``, bit 2 ``LAST_ERROR``, bit 3
       ``COMMIT_ERROR``, bit 4 ``IDLE`` (no row in flight), bit 5 ``READY``
       (the core domain is out of reset). A first beat held in the port
       registers is not a row in flight. ``READY`` and ``IDLE`` are loaded on
       the same ``clk`` edge, so with no row in flight every read that shows
       ``READY`` also shows ``IDLE``
   * - 0x08
     - ``MODE``
     - RW
     - 0
     - Bit 0: 0 forward, 1 backward
   * - 0x0C
     - ``WIDTH``
     - RW
     - 1024
     - Bits 13:0: row width W
   * - 0x10
     - ``RATE``
     - RW
     - 0
     - Bits 15:0: dropout rate; an element is kept when its hash is at least
       ``RATE``
   * - 0x14, 0x18
     - ``SEED_LO``, ``SEED_HI``
     - RW
     - 0
     - 64-bit mask seed
   * - 0x1C
     - ``STEP``
     - RW
     - 0
     - Training step, a mask key
   * - 0x20
     - ``EPSILON``
     - RW
     - 0x3727C5AC
     - FP32 epsilon added to the variance

``COMMIT`` with a width that is not a multiple of 64 from 64 to 8,192 is
refused and answered ``OKAY``. It sets ``COMMIT_ERROR``, which stays set until
``ERROR_CLEAR``, also after a later ``COMMIT`` is accepted, and it leaves the
active configuration as it was. A ``CONTROL`` write is carried out in the order
``ERROR_CLEAR``, ``COMMIT``, ``RUN_CLEAR``, ``RUN_SET``.

A row starts only while ``RUN`` and ``CONFIG_VALID`` are both set. The port
registers can take and hold a row's first beat while the row cannot start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of one address accepted in the same ``clk_axi`` cycle
     - The read returns the value from before the write
   * - A write channel and an address channel arriving in different cycles
     - The write waits for both channels and for any earlier response to be
       taken, and takes effect at the edge that raises its ``axi_bvalid``. A
       read accepted at that edge or before returns the old value, one
       accepted after it the new value
   * - A register write while rows are in flight
     - Only the staging register changes
   * - ``COMMIT`` while rows are in flight
     - A row uses the new configuration if its first beat is transferred
       after the handshake of the ``COMMIT``'s write response, the old one if
       its second beat was transferred before the ``COMMIT``'s address and
       data were accepted, and either one otherwise. If the mode changes, the
       next row waits until no row is in flight
   * - A parameter row while rows are in flight
     - It waits until no row is in flight; the row after it waits until its
       values are stored
   * - ``_last`` against W
     - W decides, and a mismatch sets ``LAST_ERROR``
   * - ``ERROR_CLEAR`` after a beat with a mismatched ``_last`` has been
       transferred and before its row has left
     - ``LAST_ERROR`` may end set or clear. A mismatch in a beat transferred
       after the clear's response sets it again

Resets
------

A reset of the core domain alone (``rst_n``) drops every row in flight, holds
every stream ``ready`` and ``valid`` low, and clears ``RUN`` and
``LAST_ERROR``. The AXI registers, ``COMMIT_ERROR`` and the active
configuration keep their values. The stream ports stay closed until the reset
has reached every lane and the lanes' return channels have drained, and then
until software sets ``RUN``. Before that, software restarts every stream source
at a row boundary, so that the streams resume aligned.

A reset of the AXI domain alone (``axi_aresetn``) returns the configuration
registers to their defaults, clears ``CONFIG_VALID`` and ``COMMIT_ERROR``, and
keeps ``RUN`` and ``LAST_ERROR``. Rows in flight finish with their captured
configuration. No new row starts until software has written the configuration
and set ``COMMIT``.

Each pin is synchronized in its own domain and acts on the third rising edge of
that domain's clock after the pin is asserted. For ``rst_n`` this is ``clk``.
For ``axi_aresetn`` it is ``clk_axi``, within six ``clk`` edges, and this holds
in a joint reset (both synchronized resets asserted at once) as well.
``rst_n`` must be held low across at least three rising edges of ``clk``, so
that the core reset has acted before the pin is released and no stream port is
ready in the cycle of the release. ``axi_aresetn`` must be held low across at
least two rising edges of ``clk_axi``, which four ``clk`` cycles always cover.

From the edge at which the AXI reset acts until the AXI domain leaves reset,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. A response that was waiting when the reset acted is
therefore dropped, and none is given at the first ``clk_axi`` rising edge after
the AXI domain leaves reset.

``clk_axi`` keeps running through every reset: a core reset, an AXI reset, both
together, and power-on. Two ``clk`` cycles after a joint reset ends, the
divider is held low for one ``clk`` cycle, so that a ``clk_axi`` rising edge
falls on the fifth rising edge of ``clk`` after both pins are released
together. There ``clk_axi`` either keeps its phase or stays low for one extra
``clk`` cycle. Its high phase is always one full ``clk`` cycle, and
``axi_phase`` marks its rising edges throughout. After a joint reset, power-on
included, the AXI domain stays in reset through the first four ``clk_axi``
rising edges from that fifth ``clk`` edge, so that it always starts from its
defaults.

At power-on both resets are asserted together. Until a reset has acted, the
outputs hold the values the registers powered up with, and a stream sink must
not take a beat before the core reset has acted.
