====================================
The port registers' own clock branch
====================================

These runs start from the routed top of ``route-30``, whose final DEF
``rel-3`` reproduced, and redo the finish stage and the ECO target twice,
as ``make signoff`` does. Each was judged by the sign-off's clocks check on
its own output folder and by ``make check-flat-timing`` at SS and FF, and
the kept layout by 17 of the sign-off's checks (all but drc and the
function and project checks). The flow's clock figures are those of
``clock-match-1`` (run record "Clock arrivals in the flow and in
sign-off").

The tree at the east edge
=========================

The clock path of the worst gather register, and the registers below each
node of it, showed that the tree builder had already given the east side a
branch of its own::

    clkbuf_4_1_0   BUFx16f  3,318 registers  mean 405.3 ps
      clkbuf_5_1_0 BUFx12f  2,966 registers  mean 403.9 ps
      clkbuf_5_2_0 BUFx10   352 registers    127 um away
        clkbuf_6_3_0, 7_5_0, 8_8_0  BUFx6f, one load each, within 1 um
          clkbuf_9_21_0 ... 352 registers, 415.9 to 421.0 ps, mean 417.8 ps

The run of three delay buffers was the tree builder's balancing from its
placement estimate; routed, the branch came 14 ps after the bulk. Its 352
registers are the 145 gather registers of the east strip, whose outputs are
the decision ports, and 207 registers in the middle channel (113 of the
gather's first stage, which take the slices' decisions, and 94 of the
distribution, which feed the slices' samples).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off port skew SS / TT / FF (ps)
     - Flat skew across the partition ports at SS (ps)
   * - ``rel-3``
     - none
     - 35.8 (open) / 30.8 / 27.2
     - 25.4
   * - ``eco-branch-1``
     - one delay stage out of the whole branch
     - 29.1 / 23.2 / 19.1
     - 35.8, over 33.875: slice 3's ``dec_data[3]`` to ``u_gather.middle_data[111]``
   * - ``eco-branch-2``
     - the port registers' leaves only, at most 10 ps ahead of the rest
     - unchanged: the flow read the leaves 6.1 ps late, and a stage is 16.3 ps
     - 25.4
   * - ``eco-branch-3``
     - as 2, a stage skipped while the leaves are late
     - not run: a leaf that also drives the ``fec_clk`` port buffer was
       counted as mixed and stayed, and a scan chain's end moved a channel
       leaf
     -
   * - ``eco-branch-4``
     - a leaf goes with the port registers when they are at least half of it
     - 28.7 / 23.1 / 20.6
     - 35.05, over: ``u_gather.middle_data[5]``, a channel register on a
       port leaf
   * - ``eco-branch-5``
     - a channel register on a port leaf joins the nearest channel leaf
     - 28.7 / 23.6 / 21.0
     - 25.4

``eco-branch-1`` showed the fault that the review of the plan had
predicted (design review R4-01): the 207 channel registers moved with the
port registers and away from the slices' registers that they exchange data
with. From ``eco-branch-2`` on, only the port registers' leaves move. The
ECO step copies ``clkbuf_9_21_0``, ``10_23_0`` and ``11_2__f`` and feeds the
copies from above ``clkbuf_8_8_0``::

    eco-clock: 145 registers on port leaves and 207 others below clkbuf_9_21_0_net404, under a run of 3 padding buffers
    eco-clock: port leaves from +26.0 to +31.7 ps at slow, 6.2 ps after the rest of the tree
    eco-clock: the port leaves skip clkbuf_8_8_0_net404 (BUFx6f_ASAP7_75t_L), 16.3 ps
    eco-clock: u_gather.middle_data\[5\]$_DFF_P_ joins clknet_leaf_314_net404, 0.3 um from its nearest register
    eco-clock: rx_clk at slow, mean 384.0 ps over 5793 registers, port register u_register_rx.response_error$_DFFE_PP_/CLK at +26.5 ps

The second pass of the ECO target found every port register within the
target and left the layout as it was.

``eco-branch-5`` against ``rel-3``
==================================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel-3``
     - ``eco-branch-5``
   * - sign-off setup / hold
     - +16.7 / +2.9 ps
     - +16.7 / +2.5 ps
   * - sign-off port skew of ``rx_clk`` at SS / TT / FF
     - 35.8 / 30.8 / 27.2 ps
     - 28.7 / 23.6 / 21.0 ps
   * - worst port register at SS
     - ``u_gather.dec_data[75]``
     - ``u_ring_close.sum_out[64]`` (end of a scan chain, west strip)
   * - clock slew at TT
     - 30.0 ps
     - 30.0 ps
   * - flat timing at SS: setup, hold, skew across the partition ports
     - +6.2, +30.5, 25.4 ps
     - +6.2, +30.5, 25.4 ps
   * - flat timing at FF: hold, skew
     - +8.0, 14.8 ps
     - +7.7, 17.0 ps
   * - ADC window margins, late / early, at SS and FF
     - 104.9 / 160.3, 78.1 / 231.4 ps
     - unchanged
   * - static drop
     - 1.03% VDD / 1.13% VSS
     - 1.11%, the worse rail (the check's figure)
   * - placed cells, hold buffers
     - 32,091, 1,083
     - 32,096, 1,085

The 17 checks run on ``eco-branch-5`` (placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, slack, electrical, sdc,
constrained, exceptions, clocks, equiv, structure) passed, antenna with
nothing to judge. Drc was left to the release run.

What limits it now
==================

The worst port register is a ring-close register at the end of a scan
chain, 28.7 ps after the mean at SS, which the change did not touch. The
east strip's port registers come about 10 ps before the bulk at SS and with
it at FF, since one delay stage is the finest step that the branch offers.
