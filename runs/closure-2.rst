=====================================================
The top's last misses: chain heads, strips and leaves
=====================================================

These runs start from the partitions and the top netlist of ``rel-2``,
built again on a fresh machine at four layout threads: the final DEF of
every level matched ``route-25`` by checksum. Each top was judged with the
sign-off's slack, clocks and electrical checks and with
``make check-flat-timing`` at SS and FF.

Shift hold at the chain heads (route-26)
========================================

The flow repairs hold in the functional mode, where the scan inputs are
held still, so the chain heads meet shift hold only by the delay buffers
of the scan stitch. The head of chain 21 sits on a late leaf, 83 ps after
the register that the port budgets count from at FF, and missed by 4.1 ps
when the routed top was timed under its shift constraints::

    eco-shift: scan_in[21] to u_register_rx.response_data[29]$_DFFE_PP_/SI, hold slack -4.12 ps

A new ECO step (``flow/hooks/eco_shift.tcl``) times the routed level in
shift mode, with the parasitics read for each corner, and puts delay
buffers ahead of each head that meets hold by less than
``ECO_SHIFT_HOLD_MARGIN`` (5 ps at the top). It runs after the functional
repair and routes only the nets it touches, so the clock tree stays as it
was. Run first, it moved the functional repair that followed from
+16.5 ps to -418.7 ps of setup and from 2 to 24 slew misses
(``eco-order-1``), so it comes last.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-25``
     - ``route-26``
   * - chain 21 head, shift hold at FF in the flow
     - -4.12 ps
     - +8.26 ps (one buffer)
   * - flat timing, shift hold at FF
     - -4.52 ps
     - +7.86 ps
   * - sign-off setup / hold
     - +22.3 / +0.8 ps
     - +22.3 / +12.4 ps
   * - sign-off electrical
     - 2 slews over
     - 2 slews over

Slew in the west strip (route-27)
=================================

A second round of the functional ECO on ``route-25`` (``eco-round-2``)
sized four cells and added a buffer on the two nets, and the router left
two shorts on M6 at the corners of slices 0 and 3, where the middle channel
meets the west strip::

    violation type: Short  srcs: net:_01940_ net:_01954_  bbox = (21.8290, 134.2080) - (21.9950, 134.2400) on Layer M6

That corner held 474 of the top's cells within 40 um, 302 of them
inverters. The scan flops give only QN, so every ring-close bit reaches
slice 0's ``ring_in`` pins through an inverter, and the placer kept those
192 inverters out of the strip's group and packed them into the channel's
mouth. Both slew nets cross it, and the router took them 300 um round by
the north edge. The inverter between a strip register and a partition pin
now joins the strip's group (530 cells to 770).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-26``
     - ``route-27``
   * - flow before the ECO, setup / hold
     - -286.9 / -11.3 ps
     - +0.9 / -4.2 ps
   * - slew and load misses before the ECO
     - 6
     - 0
   * - sign-off electrical
     - 2 slews over
     - passes
   * - sign-off clocks
     - passes
     - clock slew 64.5 ps at TT on 21 pins, port skew 41.1 ps at SS

The clock tree came out different, and one leaf of the gather registers in
the east strip failed the clock slew (60 ps) and the port skew (33.875 ps).

The gather leaves (route-28 to route-31)
========================================

The leaf buffer of those 21 registers stood in the middle channel, 60 um
north of them. The tree builder places its buffers among their registers,
and the legalizer then keeps every cell of no group out of a strip. The
port skew is measured against the mean arrival of every register, which
the ADC's 504 capture flops, clocked about 250 ps early, pull to 385 ps at
SS while the other registers lie near 405 ps. The strips at the die's
edges come last in the tree, so their registers have little room.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off clocks
     - Sign-off setup / hold (ps)
   * - ``route-28``
     - leaf buffers more than 20 um from their registers moved to them
     - slew passes; port skew 38.4 ps at SS (the strip leaves were legalized back into the channel)
     - +24.1 / +0.7
   * - ``route-29``
     - as route-28, and a strip's leaf buffers join its group
     - port skew 53.4 ps at SS, 96 of 149 over (the leaves' longer feeds made them later)
     - +20.1 / +4.2
   * - ``route-30``
     - the tree built and legalized with the strips' fences lifted, its buffers inside a strip joining it
     - port skew 35.8 ps at SS, 31 of 149 over; slew passes
     - +16.7 / +2.9
   * - ``route-31``
     - route-30 with ``-max_skew 15``
     - the same tree, same DEF by checksum
     -
   * - ``eco-clock-1``
     - route-30, 14 strip leaves fed from one level higher on the routed layout
     - the estimate read 40.3 ps to 33.2 ps, the extraction 47.4 ps, and hold fell from 9.5 to 1.9 ps; not kept
     -

``route-30`` is the layout that the flow now builds. Its flat timing meets
every bound: setup +6.2 ps and hold +30.5 ps at SS, hold +8.0 ps at FF, and
skew across the partition ports 25.4 ps at SS and 14.8 ps at FF. The port
skew of the top stays open in ``signoff/pending``, 1.9 ps over its bound.
A cure would give the strips' registers their own early branch of the tree,
which the tree builder does not take as a target.
