=============================================
Release 1.0: the top's last repairs and rel-1
=============================================

The layouts of the partitions are those of the clean-clone CI build at
1499f03 (``ci-8``): every later build at four layout threads gave the same
final DEF of each partition, by checksum, and the same timing views. The top
was laid out three more times from ``ci-8``'s netlist (``route-23`` to
``route-25``). ``rel-1`` and ``rel-2`` are ``make signoff`` on clean clones
of commits ebc69b6 and ba6dae7, with an empty HOME: each built every level
again, gave the same final DEF at every level as ``route-25``, and signed
off each level whole with ``--record``. The two commits differ only in the
partitions' GDS, whose via cells ``rel-1`` showed to clash at the top.

Top: chain heads and the clock tree (route-23)
==============================================

``ci-8`` missed shift-mode hold at FF by 4.21 ps at the head of chain 21 in
the flat timing. Six delay buffers at the top's own chain heads, in place of
four, met it (+2.25 ps), but the extra cells moved the placement, and the
clock tree came out 48 ps shorter (the top's registers at 441 ps against
489 ps). Each slice's clock pin then had to arrive earlier than any tap of
the tree reaches: the partition clock step moved each pin above its leaf
buffer, which still left slice 0's port registers about 40 ps after the
top's::

    flat-timing: RESULT func boundary_skew 55.46 2484 955 33.875 0
    flat-timing: skew -44.3 ps from u_slice0/u_capture.read_data[7]$_DFF_P_ to u_capture_mux.adapt_rd_data[7]$_DFF_P_

The sign-off's clocks check, which reads the views, passed on that layout,
while the flat timing failed the skew across the partition ports at SS. The
change was dropped, and the chain 21 head stays an open item of the flat
timing (``fast:shift:hold``).

Top: slew and hold in the ECO (route-24, route-25)
==================================================

Sign-off on ``route-23`` also showed 14 scan-enable pins over the 0.32 ns
slew limit at SS, and an input port's hold at FF 0.8 ps short, while the
flow's ECO read no slew miss and +1.9 ps of hold. The functional
constraints hold ``scan_en`` at 0, and the timer gives a constant net no
slew. The ECO now counts slew and load misses with ``scan_en`` free and
repairs them, and the top repairs hold to a margin of 4 ps (14 ends lay
below 4 ps in the flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Slew and load misses in the flow
     - Sign-off
   * - ``route-24``
     - ``ci-8``'s tree again, slew repair with ``scan_en`` held
     - +16.5 / +1.9
     - 6 to 1
     - not run
   * - ``route-25``
     - ``scan_en`` free, 4 ps hold margin (605 hold buffers)
     - +16.5 / +9.4
     - 6 to 2
     - slack +22.3 / +0.8 ps, clocks pass, electrical open on 2 pins

Flat timing of ``route-25`` (``make check-flat-timing``): setup +6.2 ps and
hold +20.7 ps at SS, hold +10.1 ps at FF, skew across the partition ports
21.8 ps at SS and 25.7 ps at FF against 33.875 ps, ADC window margins
106.7 ps late and 129.3 ps early at SS; shift-mode hold at FF -4.52 ps at
the chain 21 head (listed).

The two pins left
=================

Both lie in the west strip, beside the ring-close registers::

    fail slew/func/SS: 2 pins over; worst _30210_/A 0.4472 ns (at most 0.32),
         u_ring_close.carry_out[31]$_DFF_P_/SI 0.3757 ns (at most 0.32)

Their nets are short, but were routed far round the crowded rows: the net
into ``_30210_/A`` joins pins within 30 um of each other and runs on M7 to
y = 280 um and back, 57 fF of wire; the scan hop into ``carry_out[31]``
spans 60 um and has 42 fF. The repair judges a net by its estimated route,
which is straight, so it finds nothing to do there.

A fourth attempt, in a scratch session on ``route-25`` (``eco-ndr-1``), gave
both nets a rule of double width and spacing on M2 to M7 and routed them
again. The router left one short after ten rounds, and extraction refused
the layout (RCX-0577), so the attempt was not taken into the flow. The item
stays open in ``signoff/pending``; the cure is in the floorplan, room for
the ring-close rows' routes in the west strip.

The first release run (rel-1)
=============================

``rel-1`` signed off the slice and the adaptation (``SIGNOFF PASS``, 26
checks each) and failed the top on two checks that its earlier ``--only``
runs had not covered::

    FAIL  lvs   fail gds/cells: 1 cells differ between the GDS and the database:
                veq_adapt is not drawn as in its library
    FAIL  drc   fail rule/M6.AUX.3: 23 of 'M6 may not bend' at (209.49, 268.21) in veq_top ...

Both come from one fault. The slice and the adaptation each draw a via cell
named ``VIA56_4_2_66_58`` from their DEF vias, with M6 pads 266 and 254 nm
long. The top's GDS merge keeps one cell of a name, so the adaptation's
vias took the slice's longer pad, which stands 6 nm out of each side of the
adaptation's 254 nm M6 straps: the bends that the deck marks. A comparison
of every cell under ``veq_adapt`` in the top's GDS with the adaptation's own
GDS found that via cell alone different, once repeated shapes were merged.

The partitions' finish and ECO stages now name their via cells after the
level (``VIA_veq_slice_*``, ``VIA_veq_adapt_*``, by
``scripts/gds_level_vias.py``). The adaptation's lvs passed on its renamed
GDS, and the top's ``veq_adapt`` matched its own GDS in ``rel-2``'s build.
``make signoff`` now signs off the two partitions side by side, which saves
some 20 minutes.

Figures of the top in ``rel-1``, on the same layout as ``rel-2``: sign-off
setup +22.3 ps and hold +0.8 ps, port skew 33.4 ps at SS against 33.875 ps,
clock slew 51.7 ps at TT, static drop 1.24% (VDD) and 1.12% (VSS), power
527.9 mW at TT on the workload, coverage 98.9% of lines and 98.3% of
branches, mutants 29 of 30 and 19 of 20 of control caught.

The release run (rel-2)
=======================

::

    SIGNOFF PASS veq_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS veq_adapt: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  lvs          7 of 7 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 3592 s
    OPEN  electrical   7 of 13 items passed, 230 s
    SIGNOFF OPEN veq_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-flat-timing: OPEN, 1 listed problem(s) and nothing else at the fast corner

The top's figures equal those of ``rel-1`` above. ``make signoff`` exits
with status 1, since the top is not signed off. The two partition runs took
27 and 17 minutes side by side at eight cores each, and the top's 61
minutes, most of it in drc.
