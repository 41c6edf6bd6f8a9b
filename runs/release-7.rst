==========================
Release 1.5 recovery guard
==========================

Release 1.5 runs the threshold-voltage recovery of release 1.3 again on
release 1.4's starts, with the swap's setup guard tied to each level's
goal. Release 1.4's recovered adaptation and top met the clock at SS by
13.2 and 10.0 ps, against the recovery's goals of 15.8 and 22.3 ps (the
start's worst slack at sign-off less 2 ps), and were ``SIGNOFF FAIL``
(run record "Release 1.4 scheduler order and ADC abstract", section
Release run). The starts, the goals, the RTL, the patches and every other
stage are unchanged.

Change
======

The swap keeps every path through a swapped cell at a guard of setup
slack at SS in the layout tool's timing. It was 10 ps at every level. It is
now the level's goal at SS plus 1 ps, and at least 10 ps
(``scripts/vt_guard.py``, called by ``make vt-swap-LEVEL``, reads the
goal from the recovered level's configuration and stops the swap if the
configuration has none):

.. list-table::
   :header-rows: 1

   * - Level
     - Start, sign-off / layout tool (ps)
     - Goal (ps)
     - Guard (ps)
   * - slice
     - 7.43 / 5.23
     - 5.43
     - 10 (the floor; unchanged, so the slice's layout is release 1.3's)
   * - adaptation
     - 17.81 / 16.59
     - 15.81
     - 16.807
   * - top
     - 24.25 / 3.15
     - 22.25
     - 23.254

The 1 ps allows for paths that the layout tool reads with more slack than
sign-off. On the starts the layout tool read less slack than sign-off on
each level's worst path; at the top its worst path (3.15 ps) lies in the
cones that the swap holds, and the path that sign-off read worst after
release 1.4's swap, the trim's gain register to its product, is one that
the swap reaches. The guard could also have been taken from sign-off's
timing of each path, which would need sign-off's timing of the start in the
flow; that was not built.

Working build
=============

``guard-1``: ``make vt-swap-veq_adapt vt-views-veq_adapt vt-swap-veq_top``
at commit bae58d9 on the working build's starts (``make vt-start-check``
passed), then ``signoff run --only timing`` of both recovered levels, each
with its own output folder. The swap took 1.5 minutes for both levels.

.. code-block:: text

    vt-swap-veq_adapt: guard 16.807 ps
    vt-swap: 4582 cells may swap, 615 held, 13 registers held for hold, guard 16.807 ps
    vt-swap: least setup slack at a swapped cell 16.911621 ps (_23182_)
    vt-swap: 2694 cells swapped, 12 taken back
    vt-swap-veq_top: guard 23.254 ps
    vt-swap: 10566 cells may swap, 12966 held, 3 registers held for hold, guard 23.254 ps
    vt-swap: least setup slack at a swapped cell 23.259888 ps (u_top_registers.gen_trim\[56\].gain_k\[3\]$_SDFF_PP0_)
    vt-swap: end worst setup slack 3.509613037109375 ps, 0 slew and 0 load violations
    vt-swap: 5412 cells swapped, 13 taken back

Sign-off's timing of the recovered levels, against the goals:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Adaptation
     - Goal
     - Top
     - Goal
   * - setup, functional, SS / TT / FF
     - 17.32 / 62.03 / 84.07
     - 15.81 / 60.34 / 82.07
     - 23.45 / 153.99 / 205.21
     - 22.25 / 151.99 / 203.21
   * - hold, functional, SS / TT / FF
     - 17.61 / 14.82 / 11.15
     - 15.39 / 13.15 / 9.15
     - 30.34 / 16.23 / 5.01
     - 28.34 / 14.23 / 3.01
   * - setup, shift, SS
     - 2,535.36
     - 2,533.52
     - 297.20
     - 295.20
   * - port skew at SS
     - 7.65
     - at most 9.65
     - 27.98
     - at most 29.93

Every timing goal of both levels passes. The top's worst setup path at SS
is the trim's gain register to its product (``gen_trim[65].gain_k[2]`` to
``product_low[11]``, 23.4 ps), which the layout tool held at the guard. The
swap keeps 100 fewer cells at the adaptation (2,694 against release 1.4's
2,794) and 523 fewer at the top (5,412 against 5,935), so the leakage goals,
already missed, are missed by more; the rows of ``signoff/pending`` and
``checks.pending`` give the new counts. The power and leakage runs were
not made in the working build; the release run makes them.

Release run
===========

``rel-8`` is the release run of release 1.5: ``make signoff`` on a clean
checkout of commit dd7c0ed, placed beside the specification's lock, with an
empty HOME and nothing else running. It built every level from its RTL and
the patched sources, applied the clip ECO, checked the three starts
against the committed digests (passed), recovered the levels with the new
guard (10.000, 16.807 and 23.254 ps, as in ``guard-1``), signed off the
recovered slice and then the adaptation while the top recovered, then the
recovered top while the partitions' power runs at SS and FF ran, then the
top's power runs, the leakage table and the project's checks on the
recovered levels. It took 228.8 minutes (13,726 s).

The recovered DEFs equal the working build's by sha256 (slice 5954c7ff,
the same as release 1.3's and 1.4's; adaptation 187fff99; top ed20fc8d).

The log ends::

    verdict veq_slice_vt: SIGNOFF OPEN (open: goals)
    verdict veq_adapt_vt: SIGNOFF OPEN (open: goals)
    verdict veq_top_vt: SIGNOFF OPEN (open: levels, goals)
    verdict vt-power-table: FAIL
    verdict check-flat-timing: PASS
    verdict check-scan: PASS
    verdict check-scan-chains: PASS
    verdict check-reset: PASS
    verdict check-reset-netlist: PASS
    verdict check-slvt SLVT_STAGE=6_final: PASS
    verdict check-floorplan: PASS
    verdict check-flat-timing FLAT_CORNER=fast: PASS
    verdict check-flow: PASS
    verdict check-slice-handoff: PASS
    verdict make signoff: FAIL

Each level's only miss is its leakage goal, which is listed; the top's
levels check is open with its partitions' open runs:

.. code-block:: text

    OPEN  goals        16 of 17 items passed, 0 s
            fail leakage_power_mw: 1.0349 (at most 1.0339) [open: ...]
    SIGNOFF OPEN veq_adapt_vt (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  goals        23 of 24 items passed, 0 s
            fail leakage_power_mw: 0.012356 (at most 0.00888) [open: ...]
    SIGNOFF OPEN veq_top_vt (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The leakage table failed because the adaptation's power run at SS did not
run: its gate-level build was killed at the memory limit (``c++: fatal
error: Killed signal terminated program cc1plus``, after 1,077 s), while the
slice's power runs and the top's sign-off ran beside it. The release 1.4
run had passed the same step with the same schedule. That one run was made
again alone in the same checkout (``make vt-power-veq_adapt_vt-SS``), and
passed; ``make vt-power-table`` then passed, with the three levels' misses
at SS listed in ``checks.pending``. A later commit runs the partitions'
power runs one after the other beside the top's sign-off, and the top's
two once they are done; that schedule has not been run.

``make check-routing-layers TOP_VARIANT=vt PARTITION_VARIANT=vt``, which
``make signoff`` does not run, was run in the same checkout afterwards and
passed: no signal shape below M8 inside the ADC's outline.

.. list-table:: Sign-off figures of the starts and of ``rel-8``
   :header-rows: 1

   * - Figure
     - Slice
     - Adaptation
     - Top
   * - cells swapped
     - 12,542
     - 2,694 (544 tie cells)
     - 5,412
   * - setup at SS, start / recovered / goal (ps)
     - 7.43 / 7.02 / 5.43
     - 17.81 / 17.32 / 15.81
     - 24.25 / 23.45 / 22.25
   * - hold, worst over modes and corners, start / recovered (ps)
     - 5.68 / 5.33
     - 11.15 / 11.15
     - 5.01 / 5.01
   * - leakage at TT, mW (goal)
     - 0.1564 / 0.1458 (0.14435)
     - 1.0368 / 1.0349 (1.03394)
     - 0.0177 / 0.0124 (0.00888)
   * - leakage at SS, mW (bound)
     - 0.4199 / 0.3212 (0.30812)
     - 1.0908 / 1.0733 (1.06441)
     - 0.1835 / 0.1334 (0.10095)
   * - leakage at FF, mW
     - 0.1455 / 0.1401
     - 1.0345 / 1.0335
     - not run / 0.0074
   * - power at TT on the workload, mW
     - 75.948 / 75.497
     - 79.599 / 79.579
     - 527.379 / 525.296 (block)
   * - port skew at SS (ps)
     - 11.72 / 11.67
     - 7.65 / 7.65
     - 27.93 / 27.98

Flat timing of the recovered levels (``make check-flat-timing``, both
corners, in the run) gives setup +3.5 ps and hold +31.7 ps at SS and hold
+8.4 ps at FF, in both modes (the start: +3.2, +32.1 and +8.4 ps), the
skew across the partition ports 30.2 ps at SS and 23.0 ps at FF, and the
ADC window's margins 108.7 / 151.6 ps at SS and 82.0 / 232.9 ps at FF.

The top's worst setup path at SS is ``gen_trim[65].gain_k[2]`` to
``gen_trim[65].product_low[11]``, 23.4 ps; the layout tool held the
swapped cells of such paths at 23.26 ps or more. Coverage and mutants are
as in release 1.4 (adaptation 99.0% / 98.8%, 100% / 95%; top 98.9% /
98.3%, 96.7% / 95%); the top's surviving mutant of the capture
multiplexer's reset is numbered 18 in this run and 17 in ``rel-7``, with
the same text, and the cause of the renumbering was not traced.

Hand-off package
================

The package is made in ``rel-8``'s checkout, brought after the run to the
commit that records the run (it changes documents, run records and the
release script's order of power runs, none of which the layouts or the
package's views are built from), by ``make -j4 handoff HANDOFF_RUN=rel-8``
with the release checks. It took 5 minutes, and its check passed:

.. code-block:: text

    handoff-check: release: release 1.5
    handoff-check: release: run rel-8
    handoff-check: release: commit 6ab0d45 in release.tsv is the checkout's 6ab0d45
    handoff-check: veq_adapt: the sign-off report /work/rel-8/build/signoff/veq_adapt_vt/report.json is OPEN, not signed off, open: goals
    handoff-check: veq_top: the sign-off report /work/rel-8/build/signoff/veq_top_vt/report.json is OPEN, not signed off, open: goals, levels
    handoff-check: veq_top: veq_top_power.csv gives the leakage of veq_slice veq_adapt veq_top at TT, SS and FF
    handoff-check: PASS, /work/rel-8/build/handoff is complete, its views agree, and its layouts are the signed-off ones

Its ``release.tsv`` names release 1.5, run ``rel-8`` and commit 6ab0d45.
