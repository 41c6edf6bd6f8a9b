==================================
First placement of the partitions
==================================

Both partitions were floorplanned from their first netlists at 62% start
utilization and placed at full size, side by side with four threads each.
Timing is at the SS corner with ideal clocks and wires estimated from the
placement, against the functional SDC of each partition.

Cause
=====

Without setup repair at placement the slice met its 34 ps target and the
adaptation missed it. Every failing path of the adaptation ends in the
register read data, after the address decode of ``cfg_addr``::

    Startpoint: cfg_addr_q[5]$_DFFE_PP_
    Endpoint: u_regs.read_data[0]$_DFFE_PP_
         20   20.7  107.9   73.8  414.5 v _13880_/Y (OR2x2_ASAP7_75t_L)
                             -43.6   slack (VIOLATED)

The decode net fans out to 20 gates and is driven by an OR2x2, which only
setup repair resizes and buffers. The flow's placement stage runs design
repair (slew, capacitance, fanout) but no setup repair.

Fix
===

A setup repair (``repair_timing -setup``) now follows design repair in the
placement stage, before detailed placement. Hold is left for the clock tree.
The slice was also replaced after its ring pins were pulled inside the
southern 30 um (the last two had landed on the track just above it).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
     - Wall time
     - Peak memory
   * - ``veq_slice``
     - place-1
     - -15.2
     - -94.4
     -
     - 21 s
     - 0.9 GB
   * - ``veq_slice``
     - place-2
     - +15.9
     - 0
     - 55
     - 32 s
     - 1.0 GB
   * - ``veq_adapt``
     - place-1
     - -43.6
     - -870.4
     -
     - 10 s
     - 0.5 GB
   * - ``veq_adapt``
     - place-2
     - +27.1
     - 0
     - 28
     - 11 s
     - 0.5 GB

Overflow is from one global route of the placed design, with the flow's
layer adjustment. The slice's tightest spot takes 111% of what detailed
routing can fill, and 2.5% of its area is above 100%.

Not checked
===========

Hold, the clock tree, routing and the partitions' static drop were not run.
The capture RAM and the banks have typical views only, so their arcs are
estimates.
