=============================
Release run rel-6 at ef4e07d
=============================

``rel-6`` is the release run of release 1.3: ``make signoff`` on a clean
checkout of commit ef4e07d, placed beside the specification's lock, with an
empty HOME. Two partial sign-offs of the working build (``trial-2``) were
still finishing in its first 20 minutes; nothing else ran. It built every
level from its RTL, applied release 1.2's clip-flag ECO, checked the three
starts against release 1.2's final DEFs, recovered the partitions, wrote
their views, signed them off while the top was recovered, then signed off
the recovered top, ran the power check at SS and FF on every recovered
level, and ran the project's checks on the recovered levels. It took 164.5
minutes, of which the top's sign-off took 85 (drc 4,643 s, mutants
3,839 s).

The log ends::

    verdict veq_slice_vt: SIGNOFF OPEN (open: goals)
    verdict veq_adapt_vt: SIGNOFF OPEN (open: goals)
    verdict veq_top_vt: SIGNOFF OPEN (open: levels, goals)
    verdict vt-power-table: PASS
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
    verdict make signoff: FAIL

``make signoff`` exits 1, since it takes only ``SIGNOFF PASS`` as a pass.
Every level fails its leakage goal and nothing else; those misses are
listed, so each level is ``SIGNOFF OPEN``, and the top's levels check is
open because the partitions' runs are. The slice and the adaptation passed
28 checks each, the top 28, among them lock (0 of 49 locked files changed),
frozen (6 of 6, no exception), equiv, rtl, slack, clocks, drc, lvs, ir,
gatesim, coverage and mutants::

    PASS  frozen       6 of 6 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  clocks       22 of 22 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 4643 s
    OPEN  levels       0 of 2 items passed, 0 s
    OPEN  goals        23 of 24 items passed, 0 s
            fail leakage_power_mw: 0.011964 (at most 0.00784) [open: ...]
            note: cells_resized = 5841, with no bound
    SIGNOFF OPEN veq_top_vt (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

``make vt-power-table`` listed each level's leakage at SS over its bound,
each as OPEN against its listed item, so it passed.

The build repeats the working build: release 1.2's final DEFs passed
``vt-start-check``, the swaps kept 12,542, 3,192 and 5,841 cells as in the
working build, and the recovered final DEFs equal the working build's by
sha256 (slice 5954c7ff, adaptation 5b214fd4, top 495a0223).

Before and after
================

Sign-off figures of ``rel-5`` (release 1.2) and ``rel-6`` (release 1.3), the
partitions' start figures from their sign-off timing and power runs of the
same layouts (run record "Release 1.3 leakage recovery", section Start).
Leakage in mW; the cells' share of it in uW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Adaptation
     - Top
   * - LVT cells, before / after (of the cells with signal pins)
     - 22,603 (32.9%) / 10,104 (14.7%)
     - 4,677 (31.0%) / 2,029 (13.4%)
     - 13,494 (40.5%) / 7,653 (23.0%)
   * - cells swapped
     - 12,542
     - 3,192 (544 of them tie cells)
     - 5,841
   * - leakage at TT
     - 0.1564 / 0.1458
     - 1.0372 / 1.0347
     - 0.0181 / 0.0120
   * - leakage at SS
     - 0.4199 / 0.3212
     - 1.0943 / 1.0718
     - 0.1874 / 0.1303
   * - leakage at FF
     - 0.1455 / 0.1401
     - 1.0347 / 1.0334
     - 0.0103 / 0.0071
   * - cells' leakage at TT, LVT + RVT
     - 27.5 / 16.9 (-39%)
     - 6.0 / 3.5 (-41%)
     - 18.1 / 12.0 (-34%)
   * - power at TT on the workload (mW)
     - 75.948 / 75.497
     - 79.577 / 79.552
     - 528.036 / 525.917 (the block, partitions included)
   * - setup, worst over modes and corners (ps)
     - +7.43 / +7.02
     - +7.20 / +7.93
     - +10.14 / +9.73
   * - hold, worst (ps)
     - +5.68 / +5.33
     - +11.01 / +10.85
     - +2.53 / +2.53
   * - shift setup at SS (ps)
     - +2,497.3 / +2,497.7
     - +2,533.7 / +2,533.2
     - +283.8 / +283.8
   * - port skew at SS (ps, limit 33.875)
     - 11.72 / 11.67
     - 7.59 / 7.59
     - 28.08 / 28.14
   * - clock slew at TT (ps, limit 60)
     - 26.7 / 26.7
     - 27.7 / 27.7
     - 53.3 / 53.3
   * - static drop
     - 0.25% / 0.25%
     - 0.46% / 0.46%
     - 1.14% / 1.14%
   * - coverage, lines / branches
     - 100% / 100%
     - 99.0% / 98.8%
     - 98.9% / 98.3%
   * - mutants, all / control
     - 100% / 100%
     - 100% / 95%
     - 96.7% / 95% (17 and 91 survive, as before)

Every worst slack of every mode and corner stays within 2 ps of the start,
and the goals that say so pass; the largest fall is the slice's setup at
SS, 0.41 ps. The top's leakage at SS falls by 30.5% and the slice's by
23.5%, the adaptation's by 2.1%, all short of the bounds at SS (0.30812,
1.06528 and 0.09188 mW). Total power at TT falls at every level.

Flat timing of the recovered levels together, ``make check-flat-timing``
with ``TOP_VARIANT=vt PARTITION_VARIANT=vt``, beside ``rel-5``:

.. list-table::
   :header-rows: 1

   * - Result
     - rel-5
     - rel-6
   * - SS setup / hold, functional
     - +1.53 / +26.38 ps
     - +1.84 / +26.11 ps
   * - SS setup / hold, shift
     - +262.95 / +26.38 ps
     - +262.93 / +26.11 ps
   * - FF hold, functional and shift
     - +7.72 ps
     - +7.72 ps
   * - skew across the partition ports, SS / FF
     - 25.70 / 17.19 ps
     - 25.70 / 17.16 ps
   * - ADC window margins at SS, late / early
     - 104.94 / 160.31 ps
     - 104.94 / 160.31 ps

The hand-off package was made on the release checkout after it was moved
to commit 9e72f01, which adds only the records of this run and lets
``check-handoff`` take an open run: ``make -j4 handoff HANDOFF_RUN=rel-6``
took 7.9 minutes, and its check passed, naming each level's run as open
(goals; the top's levels too) and finding the packed GDS and DEF of every
level to be the signed ones by sha256. Its ``release.tsv`` names release
1.3, run ``rel-6``, commit 9e72f01 and the recovered top, and its power
table gives leakage at TT, SS and FF for each level.

Not run in ``rel-6``: the release 1.2 levels' own sign-offs (``make
eco-signoff`` and the partitions' configurations), whose layouts it rebuilt
unchanged, and the power runs of the start at TT, SS and FF, which were run
on the same layouts in the working build.

A CI dry run of commit 3a8e6c3 on a clean clone with an empty HOME
(``bash .ci/run``) passed 61 of 61 steps in 33.2 minutes, against the 40
that CI allows. Two earlier dry runs failed and led to fixes: seven bench
builds side by side ran out of memory, and ``make -j2 vt-layout`` merged the
adaptation's GDS before its final DEF was written; neither touched the
release run, which runs those steps one at a time.
