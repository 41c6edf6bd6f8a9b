=============================
Release run rel-5 at 025de21
=============================

``rel-5`` is the release run of release 1.2: ``make signoff`` on a clean
checkout of commit 025de21, placed beside the specification's lock so that
the lock check runs, with an empty HOME and nothing else running on the
machine. It built every level from its RTL, applied the clip-flag ECO to
the routed base top, signed off the slice and then the adaptation while the
top was built, then the ECO'd top (``signoff/veq_top_clip.toml``), each
whole and with ``--record``, and ran the project's own checks on the ECO'd
top. It took 135.6 minutes, of which the top's sign-off took 74 (drc
4,437 s, mutants 3,358 s).

The log ends::

    verdict veq_slice: SIGNOFF PASS
    verdict veq_adapt: SIGNOFF PASS
    verdict veq_top_clip: SIGNOFF PASS
    verdict check-flat-timing: PASS
    verdict check-scan: PASS
    verdict check-scan-chains: PASS
    verdict check-reset: PASS
    verdict check-reset-netlist: PASS
    verdict check-slvt SLVT_STAGE=6_final: PASS
    verdict check-floorplan: PASS
    verdict check-flow: PASS
    verdict check-slice-handoff: PASS
    verdict check-flat-timing FLAT_CORNER=fast: PASS
    verdict make signoff: PASS

and the ECO'd top's sign-off with, among its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 124 s
            note: placement: frozen.except allows 136 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 3358 s
    PASS  drc          3 of 3 items passed, 4437 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 2675, with no bound
    SIGNOFF PASS veq_top_clip: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran (0 of 49 locked files missing or changed), where
``rel-4`` gave it as not applicable. Record is not applicable in a
``--record`` run: it wrote the 22 figures of ``veq_top_clip`` to
runs/signoff.csv, which is committed from this run. The slice and the
adaptation gave ``SIGNOFF PASS`` with 27 checks passed each, and their
figures in runs/signoff.csv are unchanged.

The build repeats the working build exactly. The final DEFs of the slice
(1ac7d2fd), the adaptation (e491464d) and the base top (f9459548, that of
``rel-4``) are those of the working build, so the base design rebuilt
unchanged, and the ECO'd top's (45527435) is that of ``eco-clip-13``. The
ECO stage again copied 107 registers and 985 gates, swept 136 cells and
added its repair's buffers as in ``eco-clip-13``
([eco-clip.rst](eco-clip.rst)).

.. list-table::
   :header-rows: 1

   * - Top figure
     - ``rel-4`` (base top)
     - ``rel-5`` (ECO'd top)
   * - sign-off verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (30 passed: lock, frozen and goals added)
   * - sign-off setup / hold
     - +16.7 / +2.5 ps
     - +10.1 ps (a clip flag's input, SS) / +2.5 ps (``tx_in_data[96]``, FF)
   * - port skew of ``rx_clk`` at SS / TT / FF
     - 28.7 / 23.6 / 21.0 ps
     - 28.0 / 23.0 / 20.5 ps
   * - clock slew at TT
     - 30.0 ps
     - 53.3 ps at ``clip_picked[17]``, on the clock leaf that the 32
       read-sample flops share (limit 60 ps)
   * - static drop VDD / VSS
     - 1.01% / 1.14%
     - 1.01% / 1.14%
   * - power at TT on the workload
     - 527.4 mW (top's own cells 38.9 mW)
     - 528.0 mW (top's own cells 39.6 mW)
   * - placed cells of the top, cell area
     - 32,096, 4,951.4 µm²
     - 33,312, 5,089.4 µm²
   * - cells added / removed / moved; nets routed again
     - none
     - 1,352 / 136 / 0; 2,675
   * - coverage, lines / branches
     - 98.9% / 98.3%
     - 98.9% / 98.3%
   * - mutants, all / control
     - 96.7% / 95% (17 and 91 survive)
     - 96.7% / 95% (17 and 91 survive)
   * - flat timing at SS: setup, hold, skew across the partition ports
     - +6.2, +30.5, 25.4 ps
     - +1.5, +26.4, 25.7 ps
   * - flat timing at FF: hold, shift hold, skew
     - +7.7, +7.7, 17.0 ps
     - +7.7, +7.7, 17.2 ps
   * - ADC window margins at SS and FF, late / early
     - 104.9 / 160.3, 78.1 / 231.4 ps
     - the same
   * - transmit path, three one-cycle stages
     - 145 of 145 bits
     - 145 of 145 bits

The port budgets at the top's sign-off, worst port of each group: decision
outputs +18.8 ps setup at SS (``dec_data[26]``) and +28.7 ps hold at FF;
``tx_in`` +58.6 / +2.5 ps, ``tx_out`` +51.9 / +63.1 ps; AHB inputs +467.3 /
+14.6 ps, AHB outputs +491.0 / +102.7 ps (read from the sign-off's timing
reports of this run).

The mutant run of ``signoff-eco-13`` on the working build had left a third
survivor, mutant 5, the flag of position 4 stuck at 0. This run caught it,
with the same patch and the same draw: the bench's clamp at every position
reads every flag. That earlier run read the patched copy of the sources
while another make step wrote it again, which is the likely cause; it was
not traced further.

``make -j4 handoff HANDOFF_RUN=rel-5`` then ran on the same checkout in 3.8
minutes and its ``check-handoff`` passed: 1,210 budget rows of the ECO'd
top with no negative slack, and the package's ``release.tsv`` names run
rel-5, commit 025de21 and the ECO'd top. Its power table gives the top's
own cells 39.6 mW (56.5 mA).
