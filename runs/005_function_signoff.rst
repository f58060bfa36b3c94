Function sign-off: bench, mutants and the reset simulation
==========================================================

``signoff run signoff/lnu.toml --only lock,design,bench`` on commit
``9b1d456`` passed every run of the testbench on the RTL:

::

   PASS  bench        14 of 14 items passed, 139 s
   figures: bench_row_cycles=1024 bench_row_latency=1206 bench_row_cycles_512=77

The eleven runs took 16.0 s together, under the 40 s that the mutation and
gate-level checks need.

The first mutation run (``--only mutants``, same commit) missed both bars:

::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail control: 55 % (at least 70), 11 of 20 caught

The survivors needed stimulus that no run gave: a BF16 rounding tie at an
output, NaN and infinite operands, statistics that overflow, and epsilon at
its extremes. The ``widths`` run now ends with 18 rows of width 256 whose
statistics are exact, so that ``y`` lands on BF16 ties of both parities, with
signed zeros, NaN and infinite inputs, epsilon of 0, negative, infinite and
NaN, and rates of 1, 32,768 and 65,535. The bench also checks that an offered
output beat holds until it is taken. On commit ``45190d8``:

::

   all: 26 of 30 caught
   control: 14 of 20 caught

The remaining survivors were each traced to a difference that no port can
show (for example a lane merge's ``backward_q`` stuck at 1 only writes words
that a lane never sends in forward mode, and the last flag of slack-buffer
entry 2 is never set because every row has a multiple of four beats). None of
them is waived; the bars are met with them counted as survivors.

The four-state reset simulation (``tests/reset_x``, Icarus from an all-X
start) failed on commit ``f3eb84f``: ``norm_out_last`` and ``res_out_last``
stayed unknown after reset in all three cases, because they sat in the
clock-gated data register of the output stage. They now reset with valid
(commit ``7af34ac``), and all three cases pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30
   * - Mutants, control logic
     - 11 of 20
     - 14 of 20
   * - Four-state reset cases
     - 0 of 3
     - 3 of 3

Not run yet: coverage, gate-level simulation, and the lane's own mutation
draw (the top's draw includes the lane modules).
