===============================
Release 1.3 leakage recovery
===============================

The recovery swaps cells of release 1.2's routed layouts to a higher
threshold voltage where the setup slack allows, by master, so that no cell
moves and no wire changes. Each level's result is the layout variant ``vt``:
the slice and the adaptation start from their final layouts (``base``), the
top from the ECO'd top (``clip``). ``make vt-start-check`` holds the three
starts to the final DEFs that the release run rel-5 signed off (sha256 in
the recovery's make file). Every figure below was measured on those DEFs in
the working build, whose slice, adaptation and ECO'd top DEFs equal rel-5's.

Start
=====

Cells and leakage
-----------------

``make vt-measure-LEVEL`` times each level at SS for setup and, in a
session of its own, at FF for hold, and writes one row a cell: master, the
rule that holds it, its RVT twin of the same footprint and its worst slack.
``scripts/vt_plan.py`` adds the kit's Liberty leakage (mean over the listed
states) and writes the histogram and the estimate.

.. list-table:: Cells with signal pins by flavour, and their Liberty leakage
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - Cells' leakage SS / TT / FF (uW)
   * - slice
     - 68,606
     - 22,603 (32.9%)
     - 46,003 (67.1%)
     - 393.9 / 37.4 / 21.5
   * - adaptation
     - 15,093
     - 4,677 (31.0%)
     - 10,416 (69.0%)
     - 80.0 / 7.6 / 4.3
   * - top
     - 33,312
     - 13,494 (40.5%)
     - 19,818 (59.5%)
     - 249.6 / 24.4 / 13.6

No level has SLVT cells. The flow names RVT first, so most registers and
the clock buffers of the partitions are RVT. Most of the top's registers
are LVT.

Power at TT, SS and FF
----------------------

``make vt-power-NAME-CORNER`` runs sign-off's own power check with
``[power] corner`` set, on the sign-off's workload and the layout's
parasitics. ``scripts/vt_power_table.py`` splits the leakage by flavour
from the run's instance table. Figures in mW, cells' leakage in uW:

.. list-table:: Release 1.2's levels, sign-off's power check
   :header-rows: 1

   * - Level, corner
     - Power
     - Clock
     - Registers
     - Combinational
     - Memories and macros
     - Leakage
     - Cells' leakage LVT / RVT
   * - slice TT
     - 75.948
     - 8.190
     - 29.878
     - 27.778
     - 10.101
     - 0.1564
     - 21.3 / 6.2
   * - slice SS
     - 62.515
     - 6.356
     - 23.652
     - 22.406
     - 10.101
     - 0.4199
     - 206.7 / 84.3
   * - adaptation TT
     - 79.577
     - 1.978
     - 3.788
     - 1.166
     - 72.645
     - 1.0372
     - 4.6 / 1.4
   * - adaptation SS
     - 78.193
     - 1.546
     - 3.002
     - 1.001
     - 72.645
     - 1.0943
     - 44.6 / 18.5
   * - top TT
     - 144.668
     - 1.175
     - 16.651
     - 21.746
     - 105.098
     - 0.0181
     - 15.5 / 2.6
   * - top SS
     - 136.897
     - 0.950
     - 13.301
     - 17.570
     - 105.076
     - 0.1874
     - 152.0 / 35.5
   * - slice FF
     - 96.011
     - 10.709
     - 38.356
     - 36.845
     - 10.101
     - 0.1455
     - 11.6 / 5.1
   * - adaptation FF
     - 81.564
     - 2.557
     - 4.838
     - 1.524
     - 72.645
     - 1.0347
     - 2.5 / 1.0
   * - top FF
     - 156.251
     - 1.582
     - 21.388
     - 28.156
     - 105.125
     - 0.0103
     - 8.4 / 1.9

The memories' leakage has one typical view, so it is the same at every
corner: the slice's capture RAMs give 0.129 mW and the adaptation's eight
register files 1.031 mW, which is 82% and 99% of those levels' leakage at
TT. The cells' own leakage is 7 to 10 times higher at SS than at TT. The
top's runs count the ADC (105 mW) but not the partitions, whose sign-off
runs were not under the build: in the whole sign-off of rel-5 the top's
power with them is 528.0 mW. The top's leakage is its own cells' in either
case.

Timing
------

Sign-off's timing of the start (``--only timing``), in ps. The top's is
rel-5's own report.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (func)
     - Hold SS / TT / FF (func)
     - Port skew
   * - slice
     - 7.43 / 54.86 / 77.22
     - 5.68 / 8.65 / 9.77
     - 11.72
   * - adaptation
     - 7.20 / 57.25 / 79.08
     - 11.01 / 17.56 / 11.03
     - 7.59
   * - top
     - 10.14 / 144.81 / 183.60
     - 27.60 / 12.90 / 2.53
     - 28.08

The layout tool's own timing reads less setup slack than sign-off at every
level (slice 5.23, adaptation 5.97, top 1.53 ps), so a guard held in the
tool holds at sign-off.

Slack histogram
---------------

Cells open to the swap by their worst setup slack at SS, in ps. LVT cells
with an RVT twin are open unless a rule holds them: clock network (any
cell whose output drives a clock net, any clock gate, any gate with a clock
at an input), port cones (from each input to the first registers and from
the last registers into each output, the port and ring registers among
them), at the top the cones at the partitions' and the ADC's pins (the
ADC's capture registers among them), synchronizers, and registers with
less than 15 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - Slack at SS
     - Slice
     - Adaptation
     - Top
   * - under 10
     - 147
     - 0
     - 73
   * - 10 to 20
     - 1,409
     - 39
     - 117
   * - 20 to 40
     - 5,220
     - 731
     - 898
   * - 40 to 80
     - 9,080
     - 1,938
     - 5,165
   * - 80 to 160
     - 5,315
     - 1,648
     - 4,716
   * - 160 and more
     - 609
     - 27
     - 446
   * - open in all
     - 21,780
     - 4,383
     - 11,480
   * - held
     - port 815, hold 8
     - port 284, hold 10
     - clock 973, macro 755, port 282, hold 2, sync 2

Estimate
========

An RVT cell is about 27% slower than its LVT twin at SS (NAND2, INV, BUF,
AO21, XOR2 and OAI21 at the middle of their tables: 1.23 to 1.31 times), so
a path through four swapped stages of 25 ps loses about 30 ps. The guard is
10 ps: every swapped cell keeps 10 ps of setup slack at SS in the layout
tool's timing. The estimate counts the open cells whose start slack is at
least the guard plus 30 ps; the upper bound counts every open cell with the
guard to spare. Savings are summed per cell from its leakage in sign-off's
run at that corner times the Liberty ratio of its masters.

.. list-table:: Leakage that the swap can recover
   :header-rows: 1

   * - Level
     - Cells in the estimate
     - Cells' leakage saved, TT (Liberty)
     - Upper bound, TT (Liberty)
     - Bound on leakage_power_mw at TT
     - Bound at SS
   * - slice
     - 15,004
     - 44.2%
     - 67.2%
     - 0.14435 (start 0.15644)
     - 0.30812 (start 0.41994)
   * - adaptation
     - 3,613
     - 53.0%
     - 65.1%
     - 1.03403 (start 1.03718)
     - 1.06528 (start 1.09427)
   * - top
     - 10,392
     - 54.6%
     - 59.9%
     - 0.00784 (start 0.01813)
     - 0.09188 (start 0.18744)

The bounds at TT are the goals of each level's recovery configuration, and
the bounds at SS are ``make vt-power-table``'s. With the guard alone,
every level can cut its cells' leakage by more than half. The estimate
reaches half at the adaptation and the top, but not at the slice (44.2% at
TT), where 5,220 of the open cells have only 20 to 40 ps. The partitions cannot cut their own
leakage by half, since the memories' 0.129 mW (slice) and 1.031 mW
(adaptation) are untouched by any swap: even the upper bound leaves the
slice at 0.137 mW and the adaptation at 1.033 mW at TT. The top can, as it
has no memory.

The goals also hold every worst slack, in each mode at each corner, to at
most 2 ps below the start, and each level's port skew to at most 2 ps
above it. ``make check-flat-timing`` holds the flat figures of rel-5 the
same way (floors 2 ps under its results, the skew across the partition
ports 2 ps over). Total power at TT must not rise.

The kit's high-threshold flavour
================================

Sign-off times the kit's SRAM flavour. In a trial, one ``INVx2`` of the
adaptation was set to ``INVx2_ASAP7_75t_SRAM`` in a copy of the final DEF,
and ``signoff run --only timing`` read the flavour's Liberty and passed,
with the cell on a reported path at 20.7 ps at SS. Its delay is about 1.2
times RVT's and its leakage a fifth. The layout flow's platform set-up
builds the library names from the flavour list and has no entry for this
flavour's files, so the views, the final reports, the GDS merge and the
project's own timing checks would each need their own library list. This
release swaps LVT to RVT only.

The swap runs
=============

``make vt-swap-LEVEL`` copies the start's database into the variant,
swaps, and writes the final database, DEF, netlist, parasitics and GDS again
(``do-6_report do-gds``), with the partitions' via cells renamed as in their
base layouts. The top is timed with the recovered partitions' views
(``make vt-views-LEVEL``, one corner a session). Each run took under three
minutes at four threads, the slice's longest.

Three orders were tried on the adaptation, each from the same start and
with the same guard:

.. list-table:: Adaptation, cells kept and leakage saved at TT (start run's instance leakage)
   :header-rows: 1

   * - Order
     - Cells swapped
     - Saved at TT
   * - tiers by slack (guard + 160, 80, 40, 20, 10, 0 ps), each followed by
       taking back the tier's cells under the guard
     - 3,106
     - 2.16 uW
   * - the same, then the cells left one at a time by slack
     - 3,393
     - 2.37 uW
   * - cells with 170 ps at once, then the rest one at a time by leakage
       saved, then back any that neighbours' slews pushed under the guard
     - 3,192
     - 2.45 uW
   * - the same, ordered by leakage saved per ps that a trial swap costs
     - 3,322
     - 2.43 uW

The third is kept. One at a time, a cell keeps
its swap only if its own worst path keeps the guard, so every path through
it does too. The slower slews of a swapped cell still reach paths beside
it: 37 to 41 cells a level went back for that, and the stage then checks
that every swapped cell has the guard (least 10.00 to 10.02 ps).

A trial sign-off of the first recovered top (``--only
frozen,timing,power,goals``) failed setup at SS by 1.58 ps, from
``u_gather.middle_data[10]`` through five RVT cells to
``u_gather.dec_data[10]``, a decision port register, which the layout tool
had timed with at least 10 ps. Those registers sit on the ports' own clock
branch (``clkbuf_port_branch_*``), whose arrival the tool reads later than
sign-off. At the top only, the logic into and out of the port and
macro-cone registers is now held as well (``port_neighbour`` 474 and
``macro_neighbour`` 640 LVT cells), which the estimate and the goals above
did not hold. The partitions' trial timing passed with the rules as they
were, so they keep them.

The swap times the functional mode only, where cells on scan paths can be
untimed. A second step at SS in shift mode takes back every swap on a path
under the start's worst shift setup. No cell went back at any level. The
slice's worst shift path in the tool fell from 2,477.4 to 2,469.1 ps with
no swapped cell on it: it ends at ``scan_out[0]``, whose budget counts from
a reference register that the tool's constraints pick near the mean clock
arrival of the port registers, and sign-off's goals judge the level's own
figure.

.. list-table:: The kept runs
   :header-rows: 1

   * - Level
     - Open
     - Swapped
     - Layout tool's worst setup at SS, start / end
     - Saved at TT / SS (start's instance leakage)
     - Leakage at TT / SS so expected, against the bounds
   * - slice
     - 21,823
     - 12,542
     - 5.23 / 5.36 ps
     - 10.69 / 98.8 uW
     - 0.1457 / 0.3212 mW, bounds 0.14435 / 0.30812
   * - adaptation
     - 4,927
     - 3,192
     - 5.97 / 5.98 ps
     - 2.45 / 22.5 uW
     - 1.0347 / 1.0718 mW, bounds 1.03403 / 1.06528
   * - top
     - 10,445
     - 5,841
     - 1.53 / 1.84 ps
     - 6.16 / 57.1 uW
     - 0.0120 / 0.1303 mW, bounds 0.00784 / 0.09188

The open counts include the tie cells, which have no timing and all swap.
The estimate counted more than the swap keeps: 15,004, 3,613 and 10,392
cells with 40 ps at SS, against 12,542, 3,192 and 5,841 kept. A path whose
cells are mostly LVT loses more than the 30 ps allowed for four stages, so
cells with 40 to 80 ps on such paths cannot all swap, and the top holds
1,114 more cells than the estimate did. Each partition saves about 40% of
its cells' leakage at TT and the top 34%, short of the estimate's 44 to
55%, so every level is expected to miss its leakage bounds. The release
run ``rel-6`` repeated these swaps cell for cell, and its sign-off
confirmed the misses: leakage at TT 0.1458, 1.0347 and 0.0120 mW, at SS
0.3212, 1.0718 and 0.1303 mW. Its before-and-after figures are in the run
record "Release run rel-6 at ef4e07d".

The abstract LEFs of the recovered partitions equal release 1.2's byte for
byte. Their Liberty arcs differ from release 1.2's by about 0.1 ps.

The ECO'd top's mutants, twice
==============================

Release 1.2's run rel-5 found a mutant survivor (mutant 5) that came from
the patched source copy being rewritten while the run read it. The make
steps that rebuild a folder now build it beside its place and rename it in.
``signoff run signoff/veq_top_clip.toml --only mutants`` was then run twice
on the working build, one run after the other:

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all / control
     - Survivors
   * - rel-5
     - 96.667% (29 of 30) / 95.0% (19 of 20)
     - 17, 91
   * - first (1,333 s)
     - 96.667% / 95.0%
     - 17, 91
   * - second (1,382 s)
     - 96.667% / 95.0%
     - 17, 91

Both lists hold the same 50 mutants with the same verdicts. For ten caught
mutants the first failing test differs, since the tests run side by side.
