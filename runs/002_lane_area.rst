Lane area: Booth multipliers and narrow operands
================================================

The first lane synthesis (121,641 cells in this run's baseline) showed every
FP32 multiplier at about 4,200 cells, with an AND-array partial-product tree,
and every multiplier at full 24 x 24 width, because the constant low bits of
widened BF16 operands do not cross the kept module boundaries.

Changes, all bit-exact against the model (unit, lane and top-level tests
pass):

* Radix-4 Booth rows (13 in place of 24), reduced to two rows before the
  stage register.
* Operand widths as parameters: 24 x 8 for the dropout product, 8 x 8 for
  ``dy * gamma``, 24 x 16 for the Welford ``g * INV[n]``.
* ``keep`` taken at the stage that uses it, which removed about 830 delay
  flip-flops.
* No enable multiplexers where an enable is tied high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 121,641
     - 104,159
   * - Logic cells
     - 113,803
     - 96,141
   * - Flip-flops
     - 13,094
     - 11,057
   * - Worst setup slack, synthesized, SS
     - +70 ps
     - +156 ps
   * - Full-width multiplier
     - 4,225
     - 3,820
   * - 24 x 8 / 8 x 8 multiplier
     - 4,225
     - 1,673 / 977

A trial with the flow's full-adder map (``ADDER_MAP_FILE``) on the old RTL cut
only 7% of the area and 2% of the cells, so it was not taken. The lane is
still 96,141 logic cells against the size bar of 78,000; the remaining cost is
the count of FP32 operations a cycle, not their implementation. This stays
open in ``signoff/pending``.
