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

To be written from the release run.
