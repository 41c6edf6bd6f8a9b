===========================
Release run rel-3 at 3ecaba9
===========================

``rel-3`` is ``make signoff`` on a clean checkout of commit 3ecaba9 with an
empty HOME. It built every level from its RTL, with the same final DEF at
every level as the trial layouts (``route-30`` for the top) by checksum,
signed off the slice and the adaptation side by side and then the top, each
whole and with ``--record``, and ran the project's own checks.

The top's first sign-off in this run was killed for memory after its grid
check, because a clean-clone CI run had been started beside it (38 of 38 CI
steps passed, in 24 minutes). The top was then signed off again alone in
the same checkout, with ``--record``, and its figures below come from that
second run.

::

    SIGNOFF PASS veq_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS veq_adapt: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  clocks       21 of 22 items passed, 475 s
            fail port_skew/func/SS/rx_clk: 0.035811 ns (at most 0.033875), u_gather.dec_data[75]$_DFF_P_/CLK at 0.421, mean 0.3852; 31 of 149 port registers over
    PASS  drc          3 of 3 items passed, 3474 s
    SIGNOFF OPEN veq_top (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-flat-timing: PASS, setup, hold, ADC window and transmit stages clean at the slow corner
    check-flat-timing: PASS, setup, hold, ADC window and transmit stages clean at the fast corner

.. list-table::
   :header-rows: 1

   * - Top figure
     - ``rel-2``
     - ``rel-3``
   * - sign-off setup / hold
     - +22.3 / +0.8 ps
     - +16.7 / +2.9 ps
   * - electrical
     - 2 slews over 0.32 ns
     - passes
   * - port skew at SS
     - 33.4 ps
     - 35.8 ps (open)
   * - static drop VDD / VSS
     - 1.24% / 1.12%
     - 1.03% / 1.13%
   * - power at TT on the workload
     - 527.9 mW
     - 527.3 mW (top's own cells 38.8 mW)
   * - placed cells, hold buffers
     - 32,668, 1,874
     - 32,091, 1,083
   * - flat timing at SS: setup, hold, skew across the partition ports
     - +6.2, +20.7, 21.8 ps
     - +6.2, +30.5, 25.4 ps
   * - flat timing at FF: hold, shift hold, skew
     - +10.1, -4.52 (listed), 25.7 ps
     - +8.0, +8.0, 14.8 ps

The partitions' layouts, views and figures equal those of ``rel-2``.
``make -j4 handoff HANDOFF_RUN=rel-3`` and ``make check-handoff`` ran on the
same checkout after the sign-off.
