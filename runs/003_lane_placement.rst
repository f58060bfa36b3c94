Lane placement at the real clock
================================

The lane was taken from ORFS synthesis through floorplan, power grid, taps,
scan swap, global placement, scan stitching and detailed placement
(``make lane-place``, 6 threads) on the RTL of commit ``8bdf3b5``. Timing is
reported at the slow corner with scan flops, clock gates, 5% derates and
33 ps setup uncertainty, with ideal clocks and placement parasitics
(``make lane-timing``).

The first placement, on the RTL before the area and operand-register changes
(commit ``9b1d456``), ended at -131.8 ps. Its worst paths ran from the lane's
mode flip-flop through a buffer tree into the operand select of the pass-2
subtract and on through the adder's near path:

::

   Startpoint: u_pass1/lane_backward$_SDFFE_PP0P_
   Endpoint: u_pass2/u_normalize/u_center/near_difference_q[18]$_DFFE_PP_
     ... 465.5 v u_pass2/_3009_/Y (NOR2x1_ASAP7_75t_R)   fanout 11, 196.8 ps
   -131.8   slack (VIOLATED)

Pass 2 now keeps its own registered copy of the mode, the multipliers take
narrow operands, and the shared units register their operands (runs 002 and
the operand-register change). The worst path left is the mode flip-flop's
fanout into the first round of the mask hash:

::

   wns max -40.5
   tns max -222.3
   -40.5 u_pass1/lane_backward -> u_mask_hash/state_q[0][63]
   -14.0 u_statistics/u_welford/_14381_ -> u_statistics/u_welford/u_mean_keep/carry_row_q[25]

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``9b1d456``
     - Commit ``8bdf3b5``
   * - Synthesized cells
     - 120,966
     - 105,696
   * - Outline
     - 194.4 x 239.5 um
     - 194.4 x 216.0 um
   * - Utilization at the floorplan
     - 54.0%
     - 54.0%
   * - WNS at global placement
     - -450.9 ps
     - -278.1 ps
   * - WNS after detailed placement
     - -131.8 ps
     - -40.5 ps
   * - TNS after detailed placement
     - -20,887 ps
     - -222 ps
   * - SLVT share of placed cells
     - not counted
     - 27.0% (29,481 of 109,200)

The placed setup slack is within the target of -55 ps. Hold was not repaired
(-13.9 ps before the clock tree, at the SRAM data inputs), and no clock tree
was built. The outline follows 54% utilization of the current netlist and
will move with it until the RTL is frozen.

.. image:: pictures/lane_place.png
