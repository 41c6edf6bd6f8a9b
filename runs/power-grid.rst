=====================================
Static drop of the partitions and top
=====================================

The adaptation's first whole sign-off run failed ``ir`` at 1.27% against the
partition's 0.5%, and the top's drop had not been analysed. These runs used
``signoff run --only power,ir`` on each level's final layout.

Partitions
==========

The partition LEF already gave the whole M6 straps as supply pins, so the
feed model was the right one and the drop lay inside the partition. The six
coefficient banks draw about 54 of the adaptation's 61.5 mW, and each bank's
current entered the M5 straps over its M4 pins through one or two straps and
about six V5 vias at 2.2 mA each. Among the cells the thin M1 and M2 rails and
their stacked vias carried most of the drop, with M5 straps 5.4 um apart.
Beside each bank the halo left one M5 strap with no rails under it, and a
clock buffer there dropped 0.52% on VSS at a 2.7 um strap pitch.

The grid now has M5 straps at a 1.35 um pitch, M6 at 2.7 um (every strap a
block pin), and M5 at 0.54 um over the memories.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop before, VDD / VSS
     - Drop after, VDD / VSS
     - Limit
   * - ``veq_adapt``
     - 1.274% / 1.271%
     - 0.413% / 0.416%
     - 0.5%
   * - ``veq_slice``
     - 0.489% / 0.468%
     - 0.191% / 0.185%
     - 0.5%

Top
===

The first analysis of the top stopped, because a feed point lay on no wire:
the floorplan had taken VDD for the first strap of the mesh, where the grid
puts the ground strap first, centred on the offset. With the feed points
read off the layout, the drop was 22.5% on VDD and 18.0% on VSS. Three
causes stood behind it. The plate over the ADC was a grid of its own, which
cut the mesh back round the ADC and its halo and joined the two by a single
lengthened strap a rail. The mesh was far too thin, because the sign-off
gives M8 and M9 about 0.4 ohm per square and the slices draw 4.1 W/mm²
rather than the block's average. And the analysis feeds a block's current
into the middle of each of its supply pins, so each strap of a partition
takes its whole share at one point.

M8 and M9 are now one grid over the whole die at the plate's density
(1.6 um at 5.6 um, 28.6% of the layer per rail), a pair of M7 straps of the
two rails straddles the middle of each partition, and the bumps lie on a
30 um lattice with VDD and VSS alternating along every row, 455 feed points
in all. The feed points are written by ``flow/floorplan.py sources`` into
``signoff/veq_top.power.toml``.

.. list-table::
   :header-rows: 1

   * - Layout, VDD / VSS
     - Adaptation pins
     - Top cells
     - ADC pins
     - Slice pins
   * - first grid, feed points off the layout
     - 22.46% / 17.99%
     - 8.05% / 7.42%
     - 3.09% / 2.70%
     - 7.68% / 6.71%
   * - dense grid, 30 um bumps
     - 12.24% / 8.37%
     - 2.04% / 1.66%
     - 1.31% / 1.58%
     - 3.39% / 1.77%
   * - with the M7 straps over the partitions
     - 4.79% / 5.75%
     - 1.59% / 1.82%
     - 1.51% / 1.32%
     - 1.40% / 1.54%

These top figures rest on the earlier partition grids (five M6 pins a rail on
the adaptation) and on the partitions' power set by hand (75.06 mW a slice,
61.45 mW for the adaptation). The drop at the adaptation's pins stays over
the top's 1.5%, because its current enters at the middle of each strap. A
trial with the partitions' M6 pins cut into 10.8 um pieces under the top's
M7 straps gave 0.72% / 0.96% there and 1.52% / 1.32% at the ADC, but the
views were not changed. The final figures are those of the whole sign-off
run of the top.

Partition supply pins and bump pads
===================================

The top's whole sign-off run 1 failed ``ir`` at the adaptation's pins::

    FAIL  ir   drop/VDD: 4.0277 % (at most 1.5), 28.2 mV at u_adapt
               drop/VSS: 4.5193 % (at most 1.5), 31.6 mV at u_adapt

Each partition's supply pins were its whole M6 straps, nine a rail on the
adaptation, and the analysis fed each strap's share of the block's current
(9.8 mA) at its middle, next to the one M7 pair that straddles the middle. The
top's other M7 pairs crossed the same straps every 10.8 um, but nothing was
fed there. The partition's own run made the opposite error and held each
strap ideal along its whole length. Neither was the real connection, which is
a via array wherever a pair crosses a strap.

The partitions now cut their pins to those crossings when their grid is
built. Each piece is 1.16 um long and spans both straps of its pair, so it
serves either orientation, and the top places its pairs by the same rule
(the floorplan guide, section Partition supply pins). Fed only at the pieces,
the adaptation's own run showed how far its banks' current runs along the
M6 straps:

.. list-table::
   :header-rows: 1

   * - Run
     - Pair pitch over the adaptation
     - Adaptation's own drop, VDD / VSS
   * - ``so-adapt-base`` (whole straps as pins)
     - 10.8 um
     - 0.413% / 0.416%
   * - ``so-adapt-1``
     - 10.8 um
     - 0.985% / 0.978%
   * - trial on the same layout, pins cut again
     - 5.4 um
     - 0.600% / 0.621%
   * - ``so-adapt-2``
     - 2.7 um
     - 0.462% / 0.463%

Over the adaptation the pairs therefore repeat at 2.7 um, its own M6 pitch,
and over the slices at 10.8 um, where the slice's own run reads 0.246% /
0.245% (``so-slice-1``, against 0.19% with whole straps).

With the cut pins, the top's drop at the adaptation fell below 0.7%, but the
ADC stayed at 1.52% on VDD (run ``so-top-1-points``). The ADC's current
reached the bumps through sources that were single 1.6 um squares on each M9
strap at the bump's centre row, where a 16 um pad takes the strap along its
whole chord. The sources are now points 1.6 um apart along each chord of a
round pad (3,309 in all, against 455), and none lies beyond the end of a
strap. The whole top, in run ``so-top-1``::

    PASS  ir   drop/VDD: 1.3459 % (at most 1.5), 9.42 mV at clkbuf_9_10_0_net404 (473.688, 135.27)
               drop/VSS: 1.3164 % (at most 1.5), 9.21 mV at output334 (472.608, 135)

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD / VSS
     - Adaptation pins
     - Slice pins
     - ADC pins
     - Top cells
   * - whole sign-off run 1
     - 4.03% / 4.52%
     - 1.15% / 1.27%
     - 1.52% / 1.32%
     - 1.49% / 1.79%
   * - ``so-top-1-points``, cut pins (layout ``grid-2``)
     - 0.43% / 0.68%
     - 0.28% / 0.27%
     - 1.52% / 1.32%
     - 1.49% / 1.40%
   * - ``so-top-1``, cut pins and pad sources
     - 0.17% / 0.23%
     - 0.11% / 0.11%
     - 1.01% / 1.04%
     - 1.35% / 1.32%

All three top runs drew 512 mW, with the partitions at their own runs' power
(75.9 mW a slice, 61.4 mW for the adaptation). The worst top cells of run 1
lay north of the adaptation; in ``so-top-1`` they are clock and output
buffers at the east end of the middle channel, next to a VSS bump, so their
drop comes from the top's own rails and M5 straps (5.4 um apart).

Checks
------

``grid`` and ``lvs`` pass at every level (``so-slice-1``, ``so-adapt-2``,
``so-top-1-lvs``), and ``scripts/check_power_sources.py`` finds all 6,122
pin pieces of the five partitions under an M7 strap of their net with a via.
It fails on both planted cases in ``tests/cases/power_sources``. The top's
DRC was not run, since it takes most of an hour. The pairs over the
adaptation have the same widths, spacing and via arrays as before at a
quarter of the pitch, and the outermost pair at each end lies over the
partition's margin and has no piece under it.

The relaid partitions closed at 3.5 ps (slice, after the ECO) and 7.5 ps
(adaptation) of setup slack at SS. The top missed setup by 1.8 ps at SS on
the crossing from ``u_ahb_slave.request_word`` to ``u_register_rx.word``, and
its ECO repair was rejected, so that layout still needs a timing fix. Its
hold slack at FF was 1.0 ps.
