=====================================
Slice carry-save tree trial synthesis
=====================================

At SPAN = 5 one output position of the slice adds 30 rows: 18 bit-plane rows
of the three linear groups, 10 pair rows, the correction constant C and one
constant row. The constant row holds the sign-extension offsets of every row
and the count of negated sign planes, so that the missing ones of the other
planes fit in free low bits of the next plane's row. Eight levels of full
adders reduce 30 rows to two. The specification (section Pipeline and
latency) splits this work over E3, E4 and E5, so the split had to be shown to
fit 677.5 ps before the slice was written.

Trial
=====

One position (position 8, three local groups) was synthesized alone at the SS
corner with the RVT and LVT libraries, with registers on all of its inputs
standing in for the sample registers and live tables. Its pipeline is the one
of the slice: lookups into E2, three levels into E3, three into E4, the rest
into E5 and the carry-propagate adder into E6.

.. list-table:: One position at SPAN = 5
   :header-rows: 1

   * - Stage
     - Work
     - Slack at 677.5 ps (ps)
     - Slack at 450 ps (ps)
   * - E2
     - lookups of 18 planes and 10 pairs
     - 24.8
     - 21.7
   * - E3
     - three levels, 30 to 10 rows
     - 226.3
     - 16.6
   * - E4
     - three levels, 10 to 4 rows
     - 255.3
     - 28.1
   * - E5
     - two levels, 4 to 2 rows (three with the ring rows)
     - 379.5
     - 152.0
   * - E6
     - 20-bit adder
     - 21.9
     - 10.7

The slack per stage comes from the timing report, which leaves out the
buffers that layout will add. The layout estimate of the whole trial met
677.5 ps with 8 ps to spare and 450 ps with none. Synthesis spends spare time
on area, so the small slacks at E2 and E6 at the full period show slower,
smaller cells and not deep logic. At 450 ps every stage still met, which
leaves each stage about 200 ps of margin at the real period.

The trial had 4,823 cells, of which 1,830 were its own input registers. The
position itself took about 2,990 cells: 571 registers (316 at E2, 235 in the
tree, 20 for A) and 324 full adders.

The first run found a fault before its figures could be used. A one-bit
inversion inside a width cast was widened to 20 bits before it was inverted,
which filled the high bits of five plane rows with ones. The trial's own bench
(direct sum of h times x plus the pair terms) caught it, and the cast now
takes a one-bit signal.

Decision
========

The split in the specification was kept. No stage needs rebalancing, and the
latency is unchanged. The tree registers only the bits that can change at each
stage, from masks worked out when the design is elaborated, so that no
register holds a constant.

Whole slice at each SPAN
========================

The whole ``veq_slice`` was then synthesized at each SPAN from a private copy
of the parameter package, with the same libraries and a 677.5 ps clock. The
cell counts include the 180 clock gates of the live tables at SPAN = 5 and
exclude the capture RAM.

.. list-table:: ``veq_slice`` by SPAN
   :header-rows: 1

   * - SPAN
     - Cells
     - Registers
     - Area (um2, with the RAM)
     - Estimated worst slack (ps)
   * - 2
     - 44,594
     - 9,110
     - 8,698
     - 19
   * - 3
     - 49,636
     - 9,894
     - 9,450
     - 6
   * - 4
     - 57,791
     - 11,091
     - 10,708
     - 16
   * - 5
     - 67,587
     - 12,965
     - 12,309
     - 16
   * - 6
     - 80,802
     - 14,931
     - 14,334
     - 20

At every SPAN the latest path is the slicer stage (E7), from a live level
register through the 21-bit subtraction and clamp to the error register. Each
live level bit drives 18 positions and needs a buffer tree, which takes about
60 ps of the stage.

SPAN = 5 comes out about 17% above the planned 58,000 cells, and SPAN = 4 is
the nearest to it.

What was not checked
====================

These are synthesis estimates at the slow corner only, with no placement,
scan or hold timing. The capture RAM is timed from its abstract model. Without
layout buffers the timing report shows E2 at -135 ps at SPAN = 5. The worst
of these paths start at the sample input registers, whose bits select table
entries for up to nine positions and invert their planes, and the rest start
at live table entries, each of which feeds about 120 lookup inputs. The
estimate that meets assumes that layout buffers these nets. This must be
confirmed at the first placement, and if it is not met, the sample input
registers can be duplicated for groups of positions.
