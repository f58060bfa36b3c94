Design review
=============

The architecture was reviewed before any design work by reviewers who had only
the requirements and the plan, and a second time later from the same two
documents. Each finding below was shown with a concrete failing case. The plan
and this specification carry every fix. The last column names the testbench run
(``+test=NAME`` of ``lnu_tb``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A launch register after the input port register made lane 3 take
       element 11 of a beat 6 cycles after the port, against the limit of 5.
     - high
     - No launch register. The port register drives the half-select, which
       feeds the equalizing delays and, with no delay, the channel of the
       farthest lane in each row, so the halves reach every lane after 4 and 5
       cycles.
     - ``workload`` (row latency at the ports); the lane-bus latency check
   * - R2
     - Two fixed row banks at W = 64 took at least 53 cycles for two rows that
       need 16, because row n+2 waited for pass 2 of row n.
     - high
     - A ring of 512 words with four row records; a pass-1 write waits only for
       the word it overwrites.
     - ``sustained_512``
   * - R3
     - Rows of 1,024 with ``norm_out_ready`` low for 200 cycles at the end of a
       row: a third row's statistics were broadcast into the parameter slot
       that the first row's tail still used.
     - high
     - Two pass-1 and two pass-2 parameter sets in each lane, selected by a row
       bit that travels with each element; a set is rewritten only after its
       last row has left the lane.
     - ``narrow_after_wide``
   * - R4
     - A one-cycle ``rst_n`` pulse in pass 2: the top accepted a beat at t0+3
       while lane 3 was reset at t0+5 and stale data returned until t0+10.
     - high
     - The top holds its internal reset until the lane reset bit has reached
       every lane and the return channels have drained, at least 12 cycles.
     - ``core_reset``
   * - R5
     - The divider was cleared asynchronously by the core reset, giving a runt
       ``clk_axi`` pulse and stopping the AXI clock for the whole reset.
     - high
     - The divider keeps running through every reset and is cleared
       synchronously for one cycle, two cycles after a reset of both domains
       together ends.
     - ``core_reset`` (AXI accesses during the core reset), ``joint_reset``;
       four-state reset simulation
   * - R6
     - ``axi_aresetn`` falling 10 ps before the edge that captures a row's
       first beat changed the width register inside the capture window.
     - medium
     - Each reset is synchronized on both edges in its own domain and every
       functional flip-flop resets synchronously; no row starts while the AXI
       domain is in reset.
     - ``axi_reset``
   * - R7
     - Pass 1 of row n+2 appending into the row macros that pass 2 of row n
       reads: the write and read slots met after a one-cycle output stall.
     - medium
     - Writes take the macro port whenever they need it. Pass-2 reads are
       prefetched two words ahead of the pipeline and yield to writes.
     - ``backpressure``
   * - R8
     - Four command channels in on the west edge but three out on the east left
       channel 3 of six lanes undriven.
     - medium
     - Four channels out, the fourth tied low in the lane; the top ties the east
       inputs of lanes 3 and 7.
     - Sign-off structure check at both levels; four-state reset simulation
   * - R9
     - The clock trunk was planned on M7 along horizontal legs, but M7 is
       vertical.
     - medium
     - Horizontal legs on M6 in the middle channel, vertical legs on M7, both
       with a wide rule.
     - Top clock-tree run and the insertion-delay check
   * - R10
     - Port registers at about 590 ps of insertion missed the 445 ps output
       budget when counted from an ideal clock at the pin.
     - high (reported)
     - No change. The port budgets count from the mean clock arrival at the
       registers, so the insertion cancels; port registers are kept within
       30 ps of the mean.
     - Sign-off timing in ``func`` at both corners; the skew check
   * - R11
     - ``LANE_ELEMENTS`` = 2 would give each accumulator an element every two
       cycles and need a gamma word every cycle in each backward pass.
     - medium
     - At 2, Welford splits eight ways, the slices widen to 32 bits and gamma
       is copied into the beta macros. The value is chosen at the first
       synthesis.
     - First synthesis run record
   * - R12
     - Launch, delay, capture and port registers and a 12-entry slack buffer
       came to about 7,600 flops, most of the top's 16,000 planned cells.
     - medium
     - No launch registers, only element data and advance bits equalized, a
       50 um top column; the top's size is restated from the first synthesis.
     - First synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Both resets low at power-on stop ``clk_axi``, so synchronous AXI
       flip-flops never see the reset and may start from random values when
       both pins rise together.
     - high
     - ``clk_axi`` keeps running through every reset, and a core-clocked hold
       keeps the AXI domain in reset through the first four ``clk_axi`` rising
       edges after the divider's one-cycle clear.
     - ``registers`` (defaults after power-on), ``joint_reset``; four-state
       reset simulation
   * - S2
     - The lanes kept no per-row seed, step or rate, so a backward row replayed
       its masks with the key of a later row.
     - high
     - Both kinds of parameter set hold seed, step, rate and scale, loaded from
       the row's record.
     - ``replay``
   * - S3
     - After a core reset in mid-row, the unit took the next beat of the broken
       row as a first beat, and every later row was framed wrongly.
     - high
     - A core reset clears ``RUN``. No beat is taken until software sets
       ``RUN`` again after restarting the sources at a row boundary.
     - ``core_reset``
   * - S4
     - After an AXI reset alone, the waiting row started at once with the
       default width, seed and rate.
     - high
     - The AXI reset clears ``CONFIG_VALID``, which only ``COMMIT`` sets; no row
       starts while it is clear.
     - ``axi_reset``
   * - S5
     - A row starting between the two writes of the 64-bit seed captured a mixed
       configuration that software never programmed.
     - medium
     - Configuration registers are staging registers; ``COMMIT`` copies all of
       them into the active set at once.
     - ``registers``

Changes after the reviews
-------------------------

The specification departs from the plan where the design needed it. These
changes have not had a review of their own yet; each has the test that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Change
     - Reason
     - Covered by
   * - The running mean is updated as ``mean*KEEP[n] + h*INV[n]``
     - The plan's form puts a subtract, a multiply and an add in the four-cycle
       loop, which does not fit two-cycle units.
     - Unit tests of the Welford unit against the model
   * - Writes take the row macro port; pass-2 reads are prefetched and yield
     - A write buffer that waits for reads needs the read and write slots to be
       known; prefetch removes the dependence on stalls.
     - ``backpressure``
   * - Merges and the reciprocal root run on shared adders and multipliers with
       a fixed schedule
     - Area: the plan's top budget leaves no room for seven merge units.
     - Unit tests of the sequenced units; ``sustained_512``
