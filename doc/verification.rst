Pleiku-LNU verification
=======================

Pleiku-LNU is verified against one reference, the Python model in ``model/``,
which follows the arithmetic of :doc:`specification` bit for bit. Every bench
that checks data compares the RTL with vectors written by the model. The
checks build up from the model's own tests through unit benches and the lane
bench to the top-level testbench ``lnu_tb``, which is the bench that the
sign-off tool runs.

Benches
-------

You run each bench from the project root. Each prints a line for every check
as it goes and ends with a count of passes and failures.

.. list-table::
   :header-rows: 1

   * - Bench
     - Command
     - What it checks
   * - Reference model
     - ``python3 -m unittest discover -s tests/model``
     - FP32 and BF16 operations against exact rational rounding and numpy,
       reciprocal and root within two ulps, the mask hash, the constant
       tables, whole rows against a float64 layer norm, and a numpy float32
       copy of the row equations bit for bit
   * - Clocking and registers
     - ``tests/unit/config/run.sh``
     - Lint and structure of the reset synchronizer, clock multiplexer,
       clocking, AXI4-Lite registers and core configuration, and their
       simulation in Icarus and, over eight seeds, in Verilator
   * - Datapaths
     - ``tests/unit/datapath/run.sh``
     - The FP primitives, dropout, Welford and normalize units against model
       vectors
   * - Sequenced units
     - ``tests/unit/sequenced/run.sh``
     - The halving unit, lane merge, row statistics and configuration derive
       units against model vectors
   * - Lane
     - ``tests/lane/run.sh``
     - ``lnu_lane`` alone over ten cases (parameters, forward, backward,
       overlapping rows, advance gaps, mode change, ring wrap, reset) and three
       seeds: outputs at the right advance, statistics within
       ``LANE_STATS_LATENCY``, and each station passing its channel in one
       cycle. ``--kit-memories`` runs the kit's SRAM models, which OR their
       writes and which the bench must reject
   * - Top
     - ``tests/top/run.sh``
     - Lint of the whole design, synthesis of the top with the lanes as black
       boxes, a flow test with lane stand-ins that check the rules between the
       top and the lanes, and smoke runs with the real lanes against the model
   * - Top-level testbench
     - ``tb/run.sh``
     - The twelve runs below
   * - Four-state reset
     - ``tests/reset_x/run.sh``
     - See below

The vectors of ``lnu_tb`` are written by ``tests/cases/generate.py``, and
``--check`` fails when the committed vectors differ from a fresh generation.

Top-level testbench
-------------------

``lnu_tb`` drives one ``lnu`` through its stream and AXI4-Lite ports only, and
compares every output beat, data and ``_last``, with the model. Every run also
checks the beat counts, that no control output is unknown once reset has
acted, that the ports stay quiet during a reset, and a watchdog. The details are
in the testbench's own guide (*Top-level testbench*, kept with the bench).

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Run
     - What it drives
     - What it checks beyond the outputs
     - Review case
   * - ``forward``
     - A parameter row, forward rows of 64 (zeros and denormals), 128 (wide
       exponents), 1,024 and 8,192, and a row around a residual of 1,000
     - None
     - None
   * - ``backward``
     - The same in backward mode, and a row whose gradient cancels in pass 2
     - None
     - None
   * - ``widths``
     - Widths from 64 to 8,192, two mode changes, a second parameter row,
       rounding ties, NaNs, infinities and statistics beyond the FP32 range,
       with 10% input gaps and output ready 90% of the time
     - None
     - None
   * - ``backpressure``
     - Forward and backward rows from 64 to 8,192 with random input gaps and
       output ready patterns
     - None
     - R7
   * - ``narrow_after_wide``
     - Rows of 8,192, 64 and 64 with ``norm_out_ready`` low for 200 cycles near
       the end of the first
     - None
     - R3
   * - ``core_reset``
     - A 40-cycle core reset while one row is in pass 2 and the next fills,
       then a one-cycle reset pulse and a reset in the middle of a parameter
       row, each followed by a restart at a row boundary
     - ``RUN``, ``READY`` and ``CONFIG_VALID`` during the reset, register
       writes during it, no beat until ``RUN`` is set again
     - R4, R5, S3
   * - ``axi_reset``
     - An AXI reset while rows are in flight and a row after a mode change
       waits, and an access in the first ``clk_axi`` cycle after it
     - Register defaults, AXI ready low during the reset, no new row until
       ``COMMIT``
     - R6, S4
   * - ``registers``
     - Register accesses of every kind, a row started between the two seed
       writes, refused widths, mismatched ``_last`` inputs, ``RUN`` cleared
     - Defaults after power-on, ``SLVERR``, split and meeting accesses,
       ``COMMIT_ERROR``, ``LAST_ERROR``, ``ERROR_CLEAR``, ``IDLE``, ``RUN``
     - S1, S5
   * - ``replay``
     - Backward rows of 256 with the step, seed or rate changed between rows
     - None
     - S2
   * - ``workload``
     - Five sustained forward rows of 8,192
     - Prints ``row_cycles`` and ``row_latency``, fails above 1,024 cycles a
       row
     - R1 (at the ports)
   * - ``sustained_512``
     - Eight rows of 64 into an empty unit, then twelve rows of 512
     - Prints ``row_cycles_512``, with no limit
     - R2
   * - ``joint_reset``
     - Two joint resets of 20 cycles with rows in flight and a write and a
       read response waiting, each followed by a restart as at power-on; a
       core reset and an AXI reset alone; 24 core resets of 2 to 9 cycles with
       no row in flight, each followed by ``STATUS`` reads back to back
     - AXI ready and valid outputs low through the reset until the AXI domain
       answers, and no response completed after the release; ``axi_phase``
       alternates in every cycle, with one extra low cycle allowed only after
       a joint reset; no read shows ``READY`` without ``IDLE``
     - R5, S1

The review cases are those of :doc:`design_review`. The changes after the
reviews are covered by ``backpressure`` (writes before prefetch) and
``sustained_512`` (shared arithmetic units) together with the unit benches.

Four-state reset simulation
---------------------------

``tests/reset_x/run.sh`` simulates ``lnu`` in Icarus from an all-unknown start,
with the kit's model of the clock gate. Both resets are held for 16 cycles and
then released together, core first, or AXI first (40 cycles apart). From 10
cycles after the last release, every ready, valid and ``_last`` output,
``axi_bresp``, ``axi_rresp`` and ``axi_phase`` must be 0 or 1 for 300 cycles. It
covers R5, R8 and S1.

Sign-off function checks
------------------------

The sign-off tool runs ``lnu_tb`` as the bench of both levels. The lane's
configuration names ``dut.u_lane0`` as its instance.

.. list-table::
   :header-rows: 1

   * - Check
     - What it needs
   * - ``bench``
     - Every run of ``lnu_tb`` ends with ``BENCH PASS`` at a period of 1.111 ns
   * - ``coverage``
     - All runs together reach 90% of the lines and of the branches of the RTL
   * - ``mutants``
     - The runs catch 26 of 30 drawn mutants, and 14 of 20 more in control
       logic
   * - ``gatesim``
     - Every run passes on the synthesized and on the final netlist, from
       random and all-ones starts

You run them with ``signoff run signoff/lnu.toml --only
bench,coverage,mutants,gatesim``. CI runs ``bench``, ``coverage`` and
``mutants`` at the top and ``bench`` and ``coverage`` in the lane. On commit
``2d0cdc3`` with the stimulus of the next commit, coverage was 100% of lines
and 99.3% of branches at the top (1,668 lines, 722 of 727 branches) and 100%
and 98.8% in the lane (646 lines, 330 of 334 branches). The branches not
reached are the test-clock arm of ``lnu_clock_mux``, whose select is
``test_mode``, and the hold arms of ``lnu_lane_normalize``, whose only
instance has ``HOLD`` at 0. The mutants were caught 26 of 30 and 14 of 20.

Scan shift simulation
---------------------

``tests/scan/run.sh`` shifts a pseudo-random pattern through every scan chain
of a netlist written from a placed or routed database. It holds ``scan_en``
and ``test_mode`` at 1 as the shift constraints do, so every clock gate is open
and the AXI registers take ``clk`` through the clock multiplexer. The top is
simulated with the lane netlist in each lane instance, so each of its eight
chains runs through both chains of one lane.

The script first traces each chain from ``scan_in`` to ``scan_out`` through
buffers, inverters and lane instances, and counts its flops and inversions.
The bench then drives a pattern of twice the longest chain plus 100 cycles into
every ``scan_in``. Each ``scan_out`` must show the pattern after exactly the
traced number of cycles, inverted when the chain has an odd number of
inversions, for every bit that follows. A missing netlist, a chain that breaks,
loops or fans out, a pattern seen after another delay or never, a wrong bit and
a scan flop on no chain each fail the run.

.. list-table::
   :header-rows: 1

   * - Command
     - What it simulates
   * - ``make scan-check``
     - Both levels, from the ``final.odb`` of each level in ``build/flow``
   * - ``tests/scan/run.sh --lane NETLIST``
     - The lane alone
   * - ``tests/scan/run.sh --lane NETLIST --top NETLIST``
     - Both levels, with the lane netlist in every lane instance of the top
   * - ``--icarus``
     - The same in Icarus in place of Verilator

A netlist can be a Verilog file, such as ``layout/final.v`` of a sign-off run,
or a database, from which the script writes one into ``build/scan``. The
combinational cells use the kit's models. The scan flops and clock gates use
models of their function in ``tests/scan/scan_cells.sv``, because Verilator
cannot compile the kit's primitive tables, and every run first compares them
with the kit's models in Icarus. On three threads Verilator builds the lane in
about 2 minutes and the top in about 20, and each shift takes under a minute.
On the placed databases of commit ``b096e83`` every chain passed (2 lane
chains of 5,558 flops, 8 top chains of 12,590 or 12,591), and a lane netlist
with one scan input tied low and one scan enable tied low failed both chains.

Flat timing
-----------

Sign-off times the top with each lane as a macro, by the lane's Liberty
view, so it does not see the paths inside the lanes, the hops between
abutted lanes or the clock skew over both levels. Flat timing covers them.
``flow/flat_timing.sh`` links the final netlists of both levels in OpenSTA,
reads the top's parasitics and the lane's at each of ``u_lane0`` to
``u_lane7``, and times the design with the top's constraints, in one
session for each corner and mode. The constraints give the 5% early and
late derates on cells and nets and a clock uncertainty of 33 ps for setup
and 8 ps for hold. The SRAMs inside the lanes have a typical view only and
take the derates of the lane's constraints. In shift mode the scan enable
is freed, as in the flow's own timing, because OpenSTA passes no clock edge
through a clock gate whose scan enable is held high.

You run it after the sign-off runs of both levels with ``make flat-timing``.
It writes ``build/flat/summary.txt`` with the setup and hold slack, the
slack of paths through the lane pins and the clock latency and skew at the
lanes' registers for each corner and mode, and the difference from the
top's own figures. Each session's folder holds the worst paths and the
paths across the lane boundary. The run fails on a missing input, an
instance without a Liberty cell, more than 0.1% of the drivers without
parasitics, or any negative slack. A run takes about an hour and 10 GB.

Layout and lane-bus checks
--------------------------

``flow/check_layout.py`` holds a routed database of either level to the
figures that the sign-off tool does not measure. In the lane it reports the
utilization as the floorplan counts it, together with the density of the
core less the macros and their halos. At the top it reports how full the
top's rows and the top column are, against the placement density of the
settings, and the width of the middle channel. At both levels it counts the
SLVT share of the logic cells and sums the wire of every net by layer. It
fails on an unrouted net, on a signal or clock wire above the level's top
routing layer, and at the top on a clock leg that is not on M6 along the
channel or on M7 across the lane rows. A missing database, a database
without wires or an item that cannot be measured fails the check.

``tests/lane_bus/run.sh`` measures the lane-bus latency of every lane in the
assembled unit. Its bench plays the first rows of the ``forward`` vectors
through ``lnu`` and follows each item by hierarchical reference: elements,
advances and broadcast words from the inputs of the top's feed to each
lane's L0 register, output elements from the lane's output register to the
assembly register, and statistics words to the collecting unit's input.
Every lane must show the latencies of the specification, and every item
must arrive in order. Every lane takes elements and advances four cycles
after the top's feed and returns its outputs to the assembly register in
four (33 of 33 items passed on commit ``616c30e``).

``make signoff`` runs these checks, the four-state reset simulation and flat
timing after the sign-off runs of both levels, keeps each check's exit
status in ``build/checks``, and ends with ``flow/verdict.py``, which prints
each level's verdict with its failing items and fails unless every level
is signed off and every check passes.

Not yet run
-----------

* The scan shift simulation, flat timing and the layout check on the top,
  which is not routed in detail. On the routed lane the scan shift passes
  both chains and the layout check passes 5 of 5 (run 008).
* Gate simulation, DRC and mutants on the routed lane, which had not finished
  (run 008). On the synthesized top the gate simulation fails from two
  random starts, where the stream outputs offer a beat in the second cycle of
  a power-on reset.
* IR drop and power of the top.
* Timing of scan capture with ``test_mode`` set.
