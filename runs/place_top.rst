==========================
First placement of the top
==========================

The top was floorplanned around the placement views of the partitions and
placed at full size. Timing is at the SS corner with ideal clocks, and the
partitions are timed through their Liberty views.

Cause
=====

In place-1 the transmit bus missed its 300 ps output budget at the west
edge. The placer had put the last feedthrough stage between the middle stage
and the port, 159 um from the west edge::

    Startpoint: u_tx_feedthrough.out_data[78]$_DFF_P_
    Endpoint: tx_out_data[78] (output port clocked by tx_clk)
                             -81.1   slack (VIOLATED)

Fix
===

The registers that the floorplan puts in the strips are now held there by
placement regions: the last feedthrough stage and ``u_ring_close`` in the
west strip, the middle stage and the AHB interface in the north strip, the
first stage and the second gather stage in the east strip.

In place-2 the north region spanned the whole die, and the middle stage
spread along it, so that some east-to-middle hops ran 480 um (-643 ps). The
north region now covers the strip above the centre column only, which keeps
both hops near 250 um. In place-3 one output inverter between a west strip
register and its port was left 100 um away (-153 ps). The gate between a
strip register and its port now joins the register's region.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - place-1
     - none
     - -103.4
     - -1069.0
     - register read, transmit outputs
   * - place-2
     - strip regions
     - -643.3
     - -15003.5
     - feedthrough middle stage
   * - place-3
     - north region over the column
     - -152.9
     -
     - one transmit output
   * - place-4
     - port gates in the regions
     - -71.8
     - -1736.4
     - register read

What remains
============

Only the register read of the rx half of the crossing misses the 34 ps
target. Its path runs from the captured word address through the read
multiplexer of the 144 trim registers into ``response_data`` in one cycle::

    Startpoint: u_register_rx.word[11]$_DFFE_PP_
    Endpoint: u_register_rx.response_data[0]$_DFFE_PP_
                             -71.8   slack (VIOLATED)

Synthesis already saw this path short. Placement cannot mend it, and it needs
a register stage in the read multiplexer, which the crossing's handshake can
absorb. The trim stages miss by up to 10 ps. Global routing of the placed top
overflowed by 90 tracks on 86 gcell edges, the tightest at 103% in the east
strip beside the middle channel.

Not checked
===========

Hold, the clock tree, routing, flat timing with the partitions' netlists and
the static drop were not run. The partitions' views come from placement, so
their clock latency and output arcs are estimates.
