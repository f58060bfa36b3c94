First synthesis of both levels
==============================

Both levels were synthesized on their own with the flow's ORFS stage
(``make lane-synth``, ``make top-synth``; SS libraries, ``SYNTH_HIERARCHICAL``,
LVT, RVT and SLVT allowed), from the first complete RTL, which passed every
testbench run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells (no buffers or ties)
     - Flip-flops
     - Cell area (um2, macros aside)
   * - ``lnu_lane``
     - 120,966
     - about 113,000
     - about 13,000
     - 15,093
   * - ``lnu`` (lanes as black boxes)
     - 49,646
     - 45,532
     - 11,931
     - 7,115

The lane is more than four times the planned 26,000 cells. The specification
asks for one element per lane per cycle in each pass, and every element costs
a fixed set of FP32 operations: one multiply and one add in the dropout path,
six multiplies and seven adds in the two Welford recurrences (backward mode),
five multiplies and four adds in pass 2, and a shared pair in the lane merge.
At about 3,900 cells for a two-stage FP32 multiplier and 2,400 for an adder on
ASAP7, the arithmetic alone is about 90,000 cells, which the report shows:

::

   46927  lnu_lane_welford
   30545  lnu_lane_normalize
    8944  lnu_lane_merge
    6341  lnu_lane_dropout
   12735  lane control (stations, sets, hash, memory ports)

``LANE_ELEMENTS`` stays at 1. At 2 every lane datapath would double, which
moves the total further from the 224,000 cells of the estimate, so 1 is the
value nearest to it.

The top is 45,532 logic cells against the sign-off size bar of 48,000 (1.5
times the planned 32,000). Of its cells, the row statistics unit is 15,494
and the configuration unit with its reciprocals 8,863; the output slack
buffers (4,096 bits) are most of the rest.

The lane figure fails the sign-off size bar of 78,000 logic cells. The next
runs reduce it; what remains is listed in ``signoff/pending``.
