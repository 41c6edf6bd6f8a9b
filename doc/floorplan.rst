=========
Floorplan
=========

The die holds the four slices in a 2x2 arrangement around a centre column.
The ADC sits in the column on the die's south edge, the top's front end
directly above it, and the adaptation in the north part of the column. Strips
along the north, east and west edges hold the top's registers that talk to
the die's ports. Every size below is derived by ``flow/floorplan.py`` from
the synthesized netlists, so the figures change when the netlists do. The
figures given here are those of the first full-size placement (runs
``place-2`` of the partitions and ``place-4`` of the top).

.. image:: images/veq_top_place.png
   :alt: The placed top, with the four slices, the adaptation and the ADC

Levels and sizes
================

Each partition's core is sized so that its cells and macros fill 62% of it at
the start. The slice keeps the plan's aspect of 130 to 128. The adaptation
spans the full width of the centre column, which the ADC and its two side
halos set at 160 um, so its height follows from its area. A partition's die
is its core plus 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (µm²)
     - Macros (µm²)
     - Core (µm)
     - Die (µm)
     - Start utilization
   * - ``veq_slice``
     - 58,856
     - 9,333
     - 1,556 (one ``fakeram7_64x256``)
     - 133.488 x 131.760
     - 135.648 x 133.920
     - 61.9%
   * - ``veq_adapt``
     - 12,625
     - 1,741
     - 613 (six ``fakeregfile_32x46``)
     - 157.680 x 24.300
     - 159.840 x 26.460
     - 61.4%
   * - ``veq_top``
     - 25,975
     - 3,916
     - partitions and ADC
     - the die
     - 498.776 x 293.760
     - 7.1% of the free area

The top's die follows from the partitions, the ADC and the strips and
channels:

* width: west strip 22, slice, channel 12, column 160, channel 12, slice,
  east strip 22, rounded so that the ADC sits exactly on the centre line;
* height: slice, middle channel 12, slice, north strip 14.

Every gap is rounded down to the placement grid, so that no channel is wider
than 12 um. The die comes out at 1.70 to 1. At SPAN = 4 the adaptation has
eight banks and a fraction of its planned cells, so it is 29 um tall, and the
column below it holds the top's own logic.

Arrangement
===========

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (µm)
   * - ``u_slice0``
     - north-west
     - R0
     - 22.032, 145.800
   * - ``u_slice1``
     - north-east
     - R0
     - 340.848, 145.800
   * - ``u_slice2``
     - south-east
     - R180
     - 340.848, 0
   * - ``u_slice3``
     - south-west
     - R180
     - 22.032, 0
   * - ``u_adapt``
     - north of the column
     - R0
     - 169.344, 253.260
   * - ``u_adc``
     - centre of the south edge
     - R0
     - 179.388, 0

With R180 the south row turns its south edge to the middle channel, like the
north row, so every slice faces the channel with its sample, decision,
capture and update pins. The ring runs round the column: slice 0 to 1 under
the adaptation, 1 to 2 down the east strip, 2 to 3 through the front end
above the ADC, and 3 back to 0 through ``u_ring_close`` in the west strip.
Because R180 turns the ring pins end over end, each vertical hop pairs bit 0
with bit 0 next to the channel, and the wires nest without crossing.

ADC and halo
------------

The ADC (140 x 90 um) has a hard placement blockage 10 um wide on its west and
east sides and 3 um on its north (pin) face. No rows are left in the halo, so
no tap or end cap lands there. Its pins are on M5 at its north face, in the
order samples 54 to 71, 0 to 17, ``clk_div``, 18 to 35 and 36 to 53, and the
front end above it takes them.

The multiplexer at the root of ``rx_clk`` is held by a placement region
12 um wide and 6 um tall, centred on the ADC's clock pin just north of the
halo, so that the receive tree starts where its source is.

Strips
------

The registers that the plan puts in the strips are held there by placement
regions, with the one gate that may stand between such a register and its
port, and the inverter between a ring-close register and a slice's
``ring_in`` pin (the scan flops give only QN). Left out, those 192 inverters
were packed into the west mouth of the middle channel, and two nets of the
strip were routed 300 um round it. The north region covers only the strip above the centre column, so that
both hops of the transmit bus stay near 250 um.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (µm)
     - Holds
   * - north
     - 14
     - ``u_ahb_slave``, the feedthrough's middle stage
   * - east
     - 22
     - the feedthrough's first stage, the gather's second stage (``dec_data``)
   * - west
     - 22
     - the feedthrough's last stage, ``u_ring_close``

Channels
--------

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (µm)
   * - middle (between the rows)
     - 11.88
   * - beside the adaptation, west and east
     - 11.66, 11.66
   * - between the south slices and the ADC halo, west and east
     - 11.71, 11.46

Channel track budget
--------------------

No signal of the top can cross a partition horizontally, since the top's only
layer above the partitions, M7, is vertical. The inner ends of the middle
channel, where it meets the column, therefore carry every net between the
column and the facing slice edges. Horizontal tracks in the 11.88 um channel:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (µm)
     - Tracks
     - Free of supply
     - After the router's 25% derating
   * - M2
     - 0.036 (six a row)
     - 264
     - 264
     - 198
   * - M4
     - 0.048
     - 247
     - 247
     - 185
   * - M6
     - 0.064
     - 185
     - 159
     - 119
   * - total
     -
     -
     -
     - 502

The nets at the west end serve slices 0 and 3:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
   * - samples (``smp_data``, ``smp_prev``, ``smp_valid``), 2 x 127
     - 254
   * - decisions to the first gather stage, 2 x 37
     - 74
   * - capture reads (14-bit data, valid, busy, enable), 2 x 17, and the
       shared word and position request
     - 46
   * - updates (``upd_*``, shared)
     - 60
   * - reset, scan enable and chain ends
     - 18
   * - ring
     - 0
   * - total
     - 452

The ring crosses the column above and below the channel and runs vertically
in the strips, so it takes no horizontal track at the channel's ends. The
east end carries the same nets without the decisions, which leave east, 378
in all. The west end uses 90% of its derated tracks, which is why the
transmit bus is kept in the north strip. Global routing of the first placed
top overflowed by 90 tracks on 86 gcell edges, none at the channel's ends.

Routing at the channel's east end
---------------------------------

The top is globally routed with ``-allow_congestion``, because the middle
channel stays above the global router's derated capacity where it opens into
the east strip (x = 476.5 um), and the detailed router is left to clear it.
In ``route-30`` global routing ended 142 tracks over on 97 gcell edges, all
on the horizontal layers (M2 42, M4 64, M6 36). Of these, 62 tracks on 27
edges lie at this east end, 43 and 34 at the two inner ends beside the
column, and 3 elsewhere along the strip's edge. Its last iteration left 14
edges with more wires than free tracks, and 2 once two clock nets gave up
their non-default rule. After the repairs that follow in the same stage, 126
tracks on 122 edges are over, and every edge has free tracks.

The decisions crowd the east end. Of the 493 nets that cross the strip's
edge inside the channel, 435 belong to the 145 decision bits, since each bit
crosses three times: from the gather's first stage in the channel to its
second-stage register in the strip, from that register's inverter back to
its output buffer, and from the buffer to its port on the east edge. The
146 buffers at the decision and ``fec_clk`` ports stand in the channel's
mouth (x = 469 to 476 um) and not in the strip, because the port buffering
adds them after the strips' groups are formed, and the legalizer keeps a cell
of no group out of a fence, as it did with the ring-close inverters. The
other 58 nets are transmit inputs (22 of their port buffers also stand in the
mouth), scan enable and chain hops, and 7 clock nets. Neither the slices'
port buses nor the ring cross there. The supply takes 40 M2 tracks under the
rails and 24 M6 tracks under two strap pairs. Across the channel's 11.88 um
at x = 476.52 um, the routing database gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Under supply
     - Free
     - After the 25% derating
     - Nets crossing
   * - M2
     - 309
     - 40
     - 269
     - 202
     - 176
   * - M4
     - 248
     - 0
     - 248
     - 186
     - 194
   * - M6
     - 185
     - 24
     - 161
     - 121
     - 123
   * - total
     - 742
     - 64
     - 678
     - 509
     - 493

The global router plans every layer to 75% of its free tracks, so a 0.57 um
gcell edge in the channel offers it about 24 tracks where some 32 are free.
The demand passes that figure on M4 and M6 but takes at most 78% of the free
tracks on any layer. The detailed router works on the real tracks and may
leave its guides by a gcell, so it spreads the few full edges into their
neighbours. In ``route-30`` its first pass left 2,148 violations over the
whole die (1,195 of them M2 spacing) and its fifth pass none. One of the last
it reported lay at the east end, an M4 spacing between ``dec_data[52]`` and
a neighbouring net at (476.42, 134.21) um. The routed top has 0 violations,
and ``rel-3`` repeats these counts pass for pass.

Clock tree of the top
=====================

``rx_clk`` starts at the ADC's ``clk_div`` pin on the south edge and passes
two small inverters and the root multiplexer, which stands in its region
just north of the ADC. From there three parts of the tree are laid out by
design, and the tree builder balances the rest:

* The ADC's 504 falling-edge capture flops hang on a buffer of their own at
  the multiplexer, so that they take the ADC's output in the middle of its
  valid window (60 to 237 ps after ``clk_div``; ``CAPTURE_LATENCY`` of
  150 ps, and the capture latency may lie between 0 and about 325 ps).
* The partitions' clock pins are delayed after the tree so that both sides
  of every partition port are clocked together. A partition's pin comes
  about one partition insertion before the top's registers.
* The registers of the gather's second stage, the only ``rx_clk`` port
  registers in the east strip, have a branch of their own. The tree builder gave the whole
  east side one branch, 352 registers under a run of three single-load
  delay buffers (``clkbuf_6_3_0``, ``7_5_0`` and ``8_8_0``, BUFx6f, within
  1 um of each other), sized from its placement estimate. Routed, that
  branch came 14 ps after the bulk, and its port registers 36 ps after the
  mean at SS. The first ECO step (see the back end's ECO section) copies
  the three nodes above the port registers' leaves, feeds the copies from
  above the last delay buffer and moves the leaves onto them, so that those
  registers skip one stage, about 16 ps at SS and 10 ps at FF. The other
  207 registers of the branch, in the middle channel, take the slices'
  decisions and feed their samples, and they stay on the padded branch
  with the slices.

The west strip's receive registers (ring close) are no port registers of
the top and stay on the tree builder's branch; the transmit registers in
the north, east and west strips are clocked by ``tx_clk`` from its own port.

The sign-off check judges each register on a port path against the mean of
all the clock's registers, the capture flops included, which pull that mean
22 ps below the bulk at SS. The bound is 5% of the period, 33.875 ps.

.. list-table:: Clock latency from the clock's source, midway between early and late (ps, layout of ``eco-branch-5``)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - capture flops (504), from the falling edge
     - 156.0 (135 to 169)
     - 96.7 (75 to 107)
   * - slices' clock pins
     - 163 to 166
     - 105 to 107
   * - adaptation's clock pin
     - 255.6
     - 152.3
   * - bulk of the top's ``rx_clk`` registers (4,910)
     - 406.1
     - 246.6
   * - port registers of the east strip's branch (145)
     - 395.7 (392 to 399)
     - 247.3 (244 to 251)
   * - ring-close registers in the west strip (240)
     - 413.0 (411 to 414)
     - 252.2 (249 to 254)
   * - mean of every ``rx_clk`` register, which the bound counts from
     - 384.7
     - 234.0
   * - ``tx_clk`` registers (437), from the ``tx_clk`` port
     - 363.8
     - 233.2
   * - ``hclk`` registers (104), from the ``hclk`` port
     - 131.4
     - 74.1

The figures come from the sign-off command's own extraction of that layout,
timed with its libraries and constraints one corner at a time, and the mean
from its clocks check. The port skew is then 28.7 ps at SS (a ring-close
register at the end of a scan chain), 23.6 ps at TT and 21.0 ps at FF. At
SS the east strip's port registers come about 10 ps before the bulk and at
FF with it: one delay stage is the finest step that the branch offers, and
the flow, which reads the strips about 5 ps early against sign-off, keeps
them within 28 ps of the mean.

Macros in the partitions
========================

The slice's capture RAM (33.25 x 46.8 um) sits flush in the north-east corner
of the core at R0, so its pins on the west edge face the slice's logic, and
the south edge stays free for the pins. The adaptation's eight banks (6.08 x
16.8 um) sit flush with the south edge of its core, which faces the capture
read path and the slices' update pins in the top: one at each end facing
inward, and three back-to-back pairs between them, so every row beside a bank
is wider than the 14 um that needs a tap. The pins cross the banks on M5,
which the banks leave free. Rows under 14 um beside a macro are
removed, because they would get no tap.

Each macro is moved by less than a track pitch from the place given here, so
that its pins lie on the routing tracks, which the router needs to reach
them (the RAM to y = 85.824 um, the banks to y = 1.104 um, the ADC to x =
179.424 um). The ADC's halo moves with it.

Pin order
=========

The pin order of each level is committed under ``flow/pins/`` and generated
by ``make pins-LEVEL`` from the level's ports. Each group names its edge,
layers and span, followed by its ports in order from west to east or from
south to north.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``veq_slice``
     - south (M5)
     - scan inputs, ``smp_prev``, then positions 0 to 8 (six sample bits
       and two decision bits each), reset, valid and updates, ``rx_clk`` at
       the middle, capture ports, positions 9 to 17, scan outputs
   * - ``veq_slice``
     - west, east (M4)
     - ``ring_in_*`` and ``ring_out_*``, sum and carry bits interleaved,
       from 1.5 to 29.5 um above the south edge
   * - ``veq_adapt``
     - south (M5)
     - scan and register ports, ``rx_clk`` at the middle, capture and update
       ports
   * - ``veq_top``
     - north (M5)
     - chains of slices 0 and 3, the AHB port, resets, clocks and the
       adaptation's and top's chains in the middle, chains of slices 1 and 2
   * - ``veq_top``
     - east (M4, M6)
     - decisions and ``fec_clk`` in the south half, the transmit input,
       ``tx_clk`` and ``tx_rst_n`` in the north half
   * - ``veq_top``
     - west (M4, M6)
     - transmit output in the north half

Positions run west to east in the slice, so the ring input (local positions
0 to 5) arrives at the west end and the ring output leaves from the east end.

Power grid
==========

The static drop budget is 2% of the supply: 1.5% at the top and 0.5% in each
partition.

A partition has M1 and M2 rails, M5 straps (0.12 um at 1.35 um) and M6
straps (0.288 um at 2.7 um). Its memories' M4 supply pins join M5 straps over
them at 0.54 um. Its supply pins are pieces of its M6 straps, described
below.

The top has the same rails and M5 and M6 straps for its own cells, M7 straps
(0.544 um at 10.8 um) and a grid on M8 and M9 over the whole die. M8 and M9
carry no signals. Over each partition the top draws pairs of M7 straps, one
of each rail, which join the partition's pin pieces below and the grid
above, and the ADC's M7 strips join the M8 straps over it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (µm)
     - Pitch of one rail (µm)
     - Share of the layer per rail
   * - M7 over the slices
     - 0.544
     - 10.8
     - 5.0%
   * - M7 over the adaptation
     - 0.544
     - 2.7
     - 20.1%
   * - M8, M9
     - 1.6
     - 5.6
     - 28.6%

The ADC draws 8.3 W/mm² over its footprint, and needs at least a sixth of
M8 and M9 per rail above it. The grid has that density over the whole die,
because the sign-off gives M8 and M9 about 0.4 Ω per square, and a mesh of
three times the pitch dropped several percent over the partitions as well.
A denser plate over the ADC alone cannot be drawn by pdngen: a grid of the
ADC's own cuts the die's grid back round the ADC and its halo, and joins the
two by a single lengthened strap a rail.

The drop analysis feeds a block's current into the middle of each of its
supply pins. So the M8 straps of the two rails lie a quarter pitch either side
of the ADC's middle row (M8 offset 4.4 um, M9 offset 2 um). The via arrays
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one
of 0.114 um, because the default arrays break the kit's via spacing. M8 and M9
get the extraction rules' resistance (8.4 and 8.9 Ω/µm), which the platform
leaves out.

Partition supply pins
---------------------

The top reaches a partition's M6 straps only where its own M7 straps cross
them, and the drop analysis feeds each supply pin shape of a block at its
middle. A partition's supply pins are therefore not its whole M6 straps but
pieces of them, 1.16 um long, one under each pair of the top's M7 straps. Both
the partition's own analysis and the top's then feed the partition exactly
where the vias are. The two straps of a pair stand 0.072 um apart, the pairs
straddle the partition's middle and repeat at the pitch that
``flow/floorplan.py`` gives each level (``STRAP_PITCH``). Each piece spans
both straps of its pair, so one cut serves a slice at R0 and at R180. The
partition's grid script cuts its pins when the grid is built, and the top's
grid script places the pairs by the same rule.

.. list-table::
   :header-rows: 1

   * - Level
     - Pair pitch (µm)
     - Pieces per rail
   * - ``veq_slice``
     - 10.8
     - 637
   * - ``veq_adapt``
     - 2.7
     - 513

The adaptation draws 14.5 W/mm², three times the slice, and most of it in
its coefficient banks. A bank's current runs along the 0.288 um M6 straps
(1.3 Ω/µm) to the nearest piece, so the partition's own drop follows the pair
pitch: 0.98% at 10.8 um, 0.60% at 5.4 um and 0.46% at 2.7 um, its own M6
pitch. A partition with a new outline or other macros keeps the rule, since
the pieces follow from its width and its pitch whenever its grid is built,
but its own drop must be judged again.

``scripts/check_power_sources.py`` reads the top's final DEF and the
partitions' LEFs, and fails if any piece lies under no M7 strap of its net or
takes no via:

.. code-block:: sh

   python3 scripts/check_power_sources.py --def TOP_DEF --lef SLICE_LEF ADAPT_LEF

Bumps
-----

The grid is fed at bumps on M9. The bumps lie on a 30 um square lattice
centred on the die, at least 10 um inside each edge, and VDD and VSS alternate
along every row and column. Both rails therefore have bumps in the row along
the south edge, where the ADC sits, and in the row along the north edge next
to the adaptation. The routed top has 16 columns and 10 rows, with the first
row 11.9 um from the south edge (80 bumps a rail). Where the rails fall
relative to the ADC's middle row matters more than the count: a lattice
stretched to 27.4 um in y, with 187 bumps, put a VSS bump nearest that row and
raised the ADC's drop from 1.5% to 2.0%. Each bump has a round 16 um pad,
whose vias take every M9 strap of its rail that it covers, along the strap's
chord under the pad. The sources of the drop analysis are points 1.6 um apart
along those chords, each feeding a square of its strap, about 21 a bump.
Points beyond the end of a strap (at the outermost M8 strap of its rail) are
left out. ``floorplan.json``
in the top's floorplan folder lists the bumps and these points
(``mesh.bumps``, ``mesh.sources``), and the sign-off reads them from
``signoff/veq_top.power.toml``. Write that file again whenever the die or
the lattice changes (``make check-power-sources`` fails while it is stale):

.. code-block:: sh

   make power-sources

Static drop
-----------

The drop is judged at sign-off (``--only ir,grid``) on the routed top, with
512 mW in all: each slice at 75.9 mW and the adaptation at 61.4 mW (from
their own runs' power check), the ADC at 105 mW and the top's own cells. The
worst drop of each part, in run ``so-top-1`` of the power-grid run record, is:

.. list-table::
   :header-rows: 1

   * - Where
     - VDD
     - VSS
   * - Adaptation pins
     - 0.17%
     - 0.23%
   * - Slice pins
     - 0.11%
     - 0.11%
   * - ADC pins
     - 1.01%
     - 1.04%
   * - Top cells (east end of the middle channel)
     - 1.35%
     - 1.32%

The partitions' own runs read 0.46% (adaptation) and 0.25% (slice), so a
partition's cells stay within the 2% budget. The top's worst cells are the
clock and output buffers at the east end of the middle channel, where the
top's own M5 straps are 5.4 um apart.

Running the flow
================

Each level is floorplanned and placed from its synthesized netlist, and the
partitions' views must exist before the top is floorplanned:

.. code-block:: sh

   make floorplan-veq_slice place-veq_slice views-veq_slice
   make floorplan-veq_adapt place-veq_adapt views-veq_adapt
   make floorplan-veq_top place-veq_top
   make check-floorplan

Every stage saves its database, so a changed stage starts again from the
previous one. ``make congestion-LEVEL`` routes the placed level globally and
reports its overflow, and ``make image-LEVEL`` draws it. The views are written
from the final layout, as the back-end guide describes.

``make check-floorplan`` holds the placed levels to this plan: start
utilization within 1.5 points of 62%, the ADC halo, the pin edges, the
orientations and quadrants, channels of at most 12 um, the strips, and the
routing layers (M6 in the partitions, M7 at the top). ``make
check-floorplan-selftest`` runs it on a top with planted faults, which must
fail.
