==============================================
Release 1.4 scheduler order and ADC abstract
==============================================

Release 1.4 mends two faults of release 1.3 in one change, laid out once:
the adaptation's scheduler let a later request start before an earlier
pending one of another kind, and the ADC's abstract left a band along its
north edge open to signal wires on M5 and M6. The adaptation is laid out
anew from the patched sources, the top anew with the new abstract and the
new adaptation views, the clip-flag ECO of release 1.2 is applied to that
top as before, and the threshold-voltage recovery of release 1.3 is brought
along on the new starts. The slice is unchanged.

Scheduler order
===============

The scheduler kept one pending bit for each kind of request and started
them by a fixed priority: a capture whenever no pass or load ran, a pass
only with no capture pending, a load only with no capture or pass pending.
The patch ``eco/sched_order.patch``, applied after the clip patch, keeps
one order bit for each pair of kinds. A bit is set when one of its kinds is
requested while the other already waits, so the later request goes behind
it; the kinds of one CTRL write go in the order capture, pass, load, and a
repeated request of a pending kind keeps its place. A request starts only
when no earlier pending request of another kind waits, on the resource rules
of release 1.3. The start latency is unchanged, since the start is still
decided in the cycle after the request is pending.

The bench's new test (``+test=order``, run inside the lms run as
``+test=lms_order``, since the bench takes twelve runs) writes, about 100
cycles into a pass, CTRL 0x2 then 0x1, 0x4 then 0x1 and 0x4 then 0x2, and
during a capture 0x2 then 0x1. It checks the STATUS sequence until idle,
that a waiting capture starts after the run it waited for, and the second
pass's masters against the LMS prediction on the first capture. STATUS in
the four-state simulator, seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Unmended RTL, test added
     - With the mend
   * - 0x2 then 0x1 during a pass
     - 0x32, 0x21, 0x02, 0x00; all 105 masters wrong
     - 0x32, 0x12, 0x01, 0x00; masters match
   * - 0x4 then 0x1 during a pass
     - 0x52, 0x05, 0x00
     - 0x52, 0x14, 0x01, 0x00
   * - 0x4 then 0x2 during a pass
     - 0x62, 0x42, 0x04, 0x00
     - 0x62, 0x24, 0x02, 0x00
   * - 0x1, 0x2, 0x1 during a capture
     - 0x31, 0x21, 0x02, 0x00; the capture starts too early
     - 0x31, 0x12, 0x01, 0x00

The test failed on the unmended RTL in all four cases and passes with the
mend. The twelve bench runs of the patched design pass in Verilator (the
sign-off's bench check, 191 s of runs), and the model's 78 tests pass; the
model does not describe the scheduler. Not reached by the test: three kinds
pending at once in other orders, requests behind a running load, a repeated
request of a pending kind, a request in the cycle in which its pending one
starts, and a host access or the clearing at the moment of a start. In case
4 the pass trains on a capture that is overwritten before it can be read
back, so that case is judged by STATUS and the capture's start alone.

ADC abstract
============

``macros/rx_adc/make_views.py`` obstructed M5 and M6 only up to y = 89.36
um of the 90 um outline. It now obstructs M6 over the whole outline and M5
everywhere but the 505 pin shapes. The routing check (``make
check-routing-layers``) fails on any signal wire, via or patch below M8
inside the ADC's outline but for M5 shapes inside the net's own pin; its
selftest plants an M6 wire in the old band, an M5 wire between two pins and
a via on a pin. On the top laid out with the new abstract it finds none of
them: the 505 ADC nets reach their pins from the north on M5, 0.048 um into
the outline, with their vias about 4.6 um north of it. No wire had to be
routed again. A stand-alone routing trial of the abstract in OpenROAD,
with die pins above the macro pins and with them 4.992 um to the east,
gave no DRC violation and no wire inside the outline; with the macro's
origin off the M5 grid the router found no access point for the pins.

Start
=====

Each start was built in the working build, from an empty build folder on
this machine: the slice's final DEF equals release 1.2's by sha256, and a
second build from a clean clone gave the same three final DEFs, which
``make vt-start-check`` now holds. Sign-off's timing of the starts
(``--only timing``), in ps, with the figures of release 1.3's starts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (func)
     - Hold SS / TT / FF (func)
     - Port skew
     - Clock slew at TT
   * - adaptation
     - 17.81 / 62.34 / 84.07 (7.20 / 57.25 / 79.08)
     - 17.39 / 15.15 / 11.15 (11.01 / 17.56 / 11.03)
     - 7.65 (7.59)
     - 28.5
   * - ECO'd top
     - 24.25 / 153.99 / 205.21 (10.14 / 144.81 / 183.60)
     - 30.34 / 16.23 / 5.01 (27.60 / 12.90 / 2.53)
     - 27.93 (28.08)
     - 49.5 (53.3)

Shift-mode setup at SS is 2,535.5 ps (adaptation) and 297.2 ps (top).
The slice's start is release 1.2's, so its figures and goals stay those of
the run record "Release 1.3 leakage recovery".

Flat timing of the starts (``make check-flat-timing TOP_VARIANT=clip``), in
ps:

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.3's start
     - This start
   * - SS setup / hold, functional
     - +1.53 / +26.38
     - +3.15 / +32.10
   * - SS setup, shift
     - +262.95
     - +295.55
   * - FF hold
     - +7.72
     - +8.39
   * - skew across the partition ports, SS / FF
     - 25.70 / 17.19
     - 30.16 / 23.04
   * - ADC window margins at SS, late / early
     - 104.94 / 160.31
     - 108.71 / 151.56

The skew across the partition ports rose by 4.5 ps at SS and 5.9 ps at
FF, within the limit of 33.875 ps. The top's clock tree is built anew
against the new adaptation's views, and the ring and the gather are
balanced again; the rise was not traced further. The floors and ceilings
of ``make check-flat-timing`` are now this start's figures less and plus
2 ps.

Cells by flavour (``make vt-measure-LEVEL``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with signal pins
     - LVT
     - Cells' leakage SS / TT / FF (uW)
   * - adaptation
     - 15,092
     - 4,330 (28.7%)
     - 76.3 / 7.2 / 4.1
   * - top
     - 32,996
     - 13,399 (40.6%)
     - 240.1 / 23.4 / 13.1

Estimate
========

The goals follow the rules of release 1.3, from the start's measurements:
leakage at TT and SS from ``scripts/vt_plan.py`` (the cells with the 10 ps
guard and 30 ps more to spare at SS), power at TT not above the start's,
every worst slack of every mode and corner at most 2 ps below the start's
and the port skew at most 2 ps above. The swap itself was run in the
working build before the goals were committed, to check that the flat
timing's new floors hold on the recovered levels; no bound was taken from
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells in the estimate
     - Bound at TT (start)
     - Bound at SS (start)
     - Power at TT, start
   * - adaptation
     - 3,404
     - 1.03394 (1.03681)
     - 1.06441 (1.09082)
     - 79.599
   * - top
     - 9,289
     - 0.00888 (0.01775)
     - 0.10095 (0.18354)
     - 527.379 (block: own 143.988, four slices of 75.948 from release 1.2's
       power run of the same slice, adaptation 79.599)

Release run
===========

``rel-7`` is the release run of release 1.4: ``make signoff`` on a clean
checkout of commit 530dfb3, placed beside the specification's lock, with an
empty HOME and nothing else but light checks of the working build running.
It built every level from its RTL and the patched sources, applied the clip
ECO, checked the three starts against the committed digests (passed),
recovered the levels, signed off the recovered slice and adaptation while
the top recovered, then the recovered top, ran the power check at SS and FF
on every recovered level and the project's checks on the recovered levels.
It took 228.5 minutes, of which the adaptation's sign-off took 60 (the patched bench's runs, about 200 s, slow its rtl, bench, coverage and mutants checks) and the top's 89 (drc 5,452 s, mutants 4,780 s).

The log ends::

    verdict veq_slice_vt: SIGNOFF OPEN (open: goals)
    verdict veq_adapt_vt: SIGNOFF FAIL (failed: goals)
    verdict veq_top_vt: SIGNOFF FAIL (failed: levels, goals)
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

The recovered DEFs equal the working build's by sha256 (slice 5954c7ff,
adaptation e9a1c3bd, top ceaf8794); the slice's is release 1.3's. The swaps
kept 12,542, 2,794 (544 of them tie cells) and 5,935 cells.

The recovered adaptation failed one goal that was not listed:

.. code-block:: text

    FAIL  goals        15 of 17 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.013197 (at least 0.015807)
            fail leakage_power_mw: 1.0348 (at most 1.0339) [open: ...]

The swap keeps every swapped cell at 10 ps of setup slack at SS in the
layout tool's timing, and the goal, set by release 1.3's rule, allows 2 ps
under the start's worst slack at sign-off. Release 1.3's starts had less
than the guard on their worst paths (the tool read 5.97 ps at the
adaptation), so no swap could reach those paths, and the two rules never
met. This start has 17.8 ps at sign-off and 16.6 ps in the tool, so the swap
took the worst path down to the guard in the tool's timing and to 13.2 ps at
sign-off. The clock is met by 13.2 ps. The miss is listed in
``signoff/pending`` since this run, which read the list without it, so the
run's verdict for the adaptation is ``SIGNOFF FAIL``. Holding the guard to
the start's worst slack less 2 ps would keep the goal, but it would change
the recovery, and it was not run.

The recovered top failed the same goal, and its levels check failed with
the adaptation's run:

.. code-block:: text

    FAIL  levels       0 of 2 items passed, 0 s
            fail veq_adapt: build/signoff/veq_adapt_vt/report.json says FAIL
            fail veq_slice: build/signoff/veq_slice_vt/report.json says OPEN [open: listed at the block's level]
    FAIL  goals        22 of 24 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.010006 (at least 0.022254)
            fail leakage_power_mw: 0.011526 (at most 0.00888) [open: ...]
    SIGNOFF FAIL veq_top_vt (not signed off): 28 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults, record

Its start reads 24.25 ps at sign-off and 3.15 ps in the layout tool, whose
worst path the swap does not touch, but the path that sign-off reads
worst after the swap (the trim's gain register to its product, 10.0 ps)
had more than the guard in the tool, so the swap took it to the guard.

.. list-table:: Sign-off figures of the starts and of ``rel-7``
   :header-rows: 1

   * - Figure
     - Slice
     - Adaptation
     - Top
   * - cells swapped
     - 12,542
     - 2,794 (544 tie cells)
     - 5,935
   * - LVT share of the cells with signal pins, start / recovered
     - 32.9% / 14.7%
     - 28.7% / 13.8%
     - 40.6% / 22.6%
   * - leakage at TT, mW (goal)
     - 0.1564 / 0.1458 (0.14435)
     - 1.0368 / 1.0348 (1.03394)
     - 0.0177 / 0.0115 (0.00888)
   * - leakage at SS, mW (bound)
     - 0.4199 / 0.3212 (0.30812)
     - 1.0908 / 1.0722 (1.06441)
     - 0.1835 / 0.1259 (0.10095)
   * - leakage at FF, mW
     - 0.1455 / 0.1401
     - 1.0345 / 1.0334
     - not run / 0.0069
   * - power at TT on the workload, mW
     - 75.948 / 75.497
     - 79.599 / 79.578
     - 527.379 / 525.260 (the block)
   * - setup, worst over modes and corners (ps)
     - +7.43 / +7.02
     - +17.81 / +13.20
     - +24.25 / +10.01
   * - hold, worst (ps)
     - +5.68 / +5.33
     - +11.15 / +11.15
     - +5.01 / +5.01
   * - port skew at SS (ps, limit 33.875)
     - 11.72 / 11.67
     - 7.65 / 7.65
     - 27.93 / 28.00
   * - clock slew at TT (ps, limit 60)
     - 26.7
     - 28.5 / 28.5
     - 49.5 / 49.3
   * - static drop
     - 0.25%
     - 0.46%
     - 1.13%
   * - coverage, lines / branches
     - 100% / 100%
     - 99.0% / 98.8%
     - 98.9% / 98.3%
   * - mutants, all / control
     - 100% / 100%
     - 100% / 95% (97 survives)
     - 96.7% / 95% (17 and 91 survive)

Every other goal passed: power at TT does not rise at any level, every
other worst slack stays within 2 ps of the start, and the port skew within
2 ps. Flat timing of the recovered levels (``make check-flat-timing`` with
``TOP_VARIANT=vt PARTITION_VARIANT=vt``): setup +2.77 and hold +31.70 ps at
SS, hold +8.39 ps at FF, shift setup +295.54 ps at SS, skew across the
partition ports 30.16 ps at SS and 22.98 ps at FF, ADC window margins
108.71 / 151.56 ps at SS. The routing check on the recovered DEFs found no
signal shape inside the ADC's outline below M8 (539 shapes within 1 um of
it, 505 on their own pins).

Not run in ``rel-7``: the unrecovered levels' own sign-offs (``make
eco-signoff`` and the partitions' configurations) and the hand-off
package, which was made only in the working build with CI's settings.
