Top placement and the abutment trial
====================================

The top was synthesized with the lanes as black boxes and placed with the
lanes as abstracts written from the placed lane (``make top-place``), then
routed globally with the lanes in place (``make top-route``), on the RTL of
commit ``1f850b1``. The die is 837.0 x 436.9 um: a 50 um top column at the
west end, two rows of four abutted lanes, an 8 um middle channel and an east
strip.

Abutment. The trial route counts, for every net between two lanes, whether
the two pins touch at the shared edge:

::

   lane to lane nets: 4016
   pins touching at the joint: 4008
   nets with routing guides: 8

The eight nets that need wiring are the scan links from a lane's first chain
to its second (``u_laneN/scan_out[0]`` to ``u_laneN/scan_in[1]``), which the
top stitches on purpose. Every lane-bus net connects pin to pin, so the pin
plan stands.

Timing and congestion. The worst path at placement was inside the row
statistics unit, from an adder's output back through its operand select:

::

   wns max -190.7
   tns max -10003.3
   Startpoint: u_row_stats/u_mean_add/sum[23]$_DFFE_PP_
   Endpoint: u_row_stats/u_mean_add/far_y_q[4]$_DFFE_PP_

The sequenced units now register every operand ahead of the unit (commit
``8bdf3b5``), which raised the unit's synthesized slack from -174 to +12 ps;
the top has not been placed again since. Global routing of the top left a
total overflow of 4,534 (horizontal, in the top column around
``u_row_stats``), which a wider top column or a lower placement density must
remove before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells (lanes as black boxes)
     - 49,646
   * - WNS, TNS at detailed placement
     - -190.7 ps, -10,003 ps
   * - Global-route overflow
     - 4,534
   * - Lane-bus nets pin to pin
     - 4,008 of 4,008

The picture shows the top's cells filling the 50 um column and spilling into
the west part of the middle channel, where the overflow lies; the lanes are
drawn as frames (``flow/layout_boxes.tcl`` and ``flow/boxes_picture.py``).

.. image:: pictures/top_place.png

Placement again on commit ``a8f2323``
-------------------------------------

With the operand registers in the sequenced units, the row statistics path
is gone. The worst path is now the asynchronous AXI reset pin into its first
synchronizer stage:

::

   wns max -186.7
   tns max -374.0
   -186.7 axi_aresetn -> u_clocking/u_axi_reset_sync/stage_1
     1220.0 input external delay
     1111.0 max_delay
   -1.5   u_lane7 -> u_outport/g_slot[12].res_half[106]

The SDC gave the reset pin the AXI port's 1.22 ns outside delay, because its
name matches the pattern ``axi_ar*``, and also bounded it by the 1.111 ns
maximum delay of an asynchronous input, which no path can meet. The SDC now
counts both reset pins from the pin (outside delay 0) under that bound, as
the asynchronous pins they are; the early sign-off of the top accepts it
(``sdc`` 22 of 22). A trial global route of this placement overflowed by 5,423 in the top column.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1f850b1``
     - ``a8f2323``
   * - WNS at detailed placement
     - -190.7 ps
     - -186.7 ps (axi_aresetn), -1.5 ps otherwise
   * - TNS
     - -10,003 ps
     - -374 ps

Placement on commit ``693e803``
-------------------------------

With the reset pins counted from the pin, the top placed again meets the
target:

::

   wns max -1.5
   tns max -1.5
   wns min -0.7
   -1.5 u_lane7 -> u_outport/g_slot[12].res_half[106]

The remaining path is a lane-to-top link timed against the lane's placed
abstract, which leaves out the lane's clock insertion, so the figure is an
estimate until the clock trees exist. The trial route was not repeated on this
placement.
