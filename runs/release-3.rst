============================
Release run rel-4 at 8055bf9
============================

``rel-4`` is ``make signoff`` on a clean checkout of commit 8055bf9 with an
empty HOME, with nothing else running on the machine. It built every level
from its RTL, signed off the slice and then the adaptation while the top was
built, then the top, each whole and with ``--record``, and ran the
project's own checks. The top's final DEF equals that of ``eco-branch-5`` by
checksum. It took 118.5 minutes, of which the top's sign-off took about 50
(drc 3,505 s).

The log ends::

    verdict veq_slice: SIGNOFF PASS
    verdict veq_adapt: SIGNOFF PASS
    verdict veq_top: SIGNOFF PASS
    verdict check-flat-timing: PASS
    verdict check-scan: PASS
    verdict check-reset: PASS
    verdict check-reset-netlist: PASS
    verdict check-slvt: PASS
    verdict check-floorplan: PASS
    verdict check-flow: PASS
    verdict check-slice-handoff: PASS
    verdict check-flat-timing FLAT_CORNER=fast: PASS
    verdict make signoff: PASS

and the top's sign-off with::

    PASS  clocks       22 of 22 items passed, 683 s
    PASS  drc          3 of 3 items passed, 3505 s
    SIGNOFF PASS veq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top figure
     - ``rel-3``
     - ``rel-4``
   * - sign-off verdict
     - SIGNOFF OPEN (clocks)
     - SIGNOFF PASS
   * - sign-off setup / hold
     - +16.7 / +2.9 ps
     - +16.7 / +2.5 ps
   * - port skew of ``rx_clk`` at SS / TT / FF
     - 35.8 / 30.8 / 27.2 ps
     - 28.7 / 23.6 / 21.0 ps
   * - clock slew at TT
     - 30.0 ps
     - 30.0 ps
   * - static drop VDD / VSS
     - 1.03% / 1.13%
     - 1.01% / 1.14%
   * - power at TT on the workload
     - 527.3 mW (top's own cells 38.8 mW)
     - 527.4 mW (top's own cells 38.9 mW)
   * - placed cells, hold buffers
     - 32,091, 1,083
     - 32,096, 1,085
   * - flat timing at SS: setup, hold, skew across the partition ports
     - +6.2, +30.5, 25.4 ps
     - +6.2, +30.5, 25.4 ps
   * - flat timing at FF: hold, shift hold, skew
     - +8.0, +8.0, 14.8 ps
     - +7.7, +7.7, 17.0 ps
   * - ADC window margins at SS and FF, late / early
     - 104.9 / 160.3, 78.1 / 231.4 ps
     - the same

The slice and the adaptation gave the figures of ``rel-3``: setup and hold
+7.4 / +5.7 ps and +7.2 / +11.0 ps, static drop 0.25% and 0.46%.

``make -j4 handoff HANDOFF_RUN=rel-4`` and ``make check-handoff`` ran on
the same checkout after the sign-off and passed. Its power table gives the
top's own cells 38.9 mW (55.6 mA).
