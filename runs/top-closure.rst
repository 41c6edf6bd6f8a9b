=====================================================
Scan inputs, port clocks and hold buffers at the top
=====================================================

These runs start from the clean-clone build at c4456ca (``ci-6``), whose
whole sign-off of the top failed on clocks, and whose adaptation failed on an
unbuffered scan input. The partitions were laid out once (``route-12``) and
the top eight times (``route-12`` to ``route-19``). Each top was timed flat
with ``make check-flat-timing`` and judged with the sign-off's slack, clocks
and electrical checks. The top's layout moves a lot between runs that differ
in a few cells, so a figure belongs to its run and not to a change alone.

Scan inputs
===========

The ports are buffered before the chains exist, so the stitch wired each
scan input straight to its chain head unless a hold buffer happened to land
there. The stitch now puts a ``BUFx2`` at every ``scan_in`` port of every
level ahead of its chain, kept from the repair's buffer removal, and
``make check-scan-chains`` fails a scan input that meets a flop or a
partition pin directly (planted in ``tests/cases/scan_chains``).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - ``port_buffers``
   * - ``veq_adapt``
     - ``signoff-adapt-2``, before
     - 14.1
     - -1.4
     - fails at ``scan_in[3]``
   * - ``veq_adapt``
     - ``route-12``
     - 2.7
     - 10.9
     - passes
   * - ``veq_slice``
     - ``route-12``
     - 1.7
     - 12.8
     - passes

The top's 12 ps setup miss on the buffered adaptation view did not come back:
``route-12`` met setup by 9.0 ps at sign-off. The failing paths of the later
tops ran from the trim gain registers into the front end's products, whose
clocks part near the root. The gain registers sit behind a clock gate and
were clocked about 65 ps after the product registers, so setup before the
ECO moved between -31 and +4 ps from run to run.

Once fewer hold buffers stood at the ports, the top showed the same fault at
its asynchronous reset and at ``scan_clk``, which the port buffering skips::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_rst_n, scan_clk

The repair after placement now gives every top port without a buffer a
``BUFx12f`` (a ``BUFx2`` on ``scan_clk`` left 337 ps of slew at the root
multiplexer in ``route-16``), and keeps all port buffers.

Port clocks of chains 20 and 21
===============================

The falling-edge ADC capture flops headed chains 20 and 21 and sat 247 ps
before the mean clock arrival. Each of those chains now starts at the
rising-edge flop of the main tree nearest its port, followed by a
falling-edge lockup flop on the main tree (``scan_lockup_20``,
``scan_lockup_21``, ``SDFLx2``), whose D and SI both take the first flop's
output. The lockup is needed because the capture flops are clocked early on
purpose, so a half-cycle hop from a rising-edge flop of the main tree would
miss setup by some 130 ps in ``func``. Both scan inputs are timed from the
rising edge in both modes. ``make check-scan`` shifts chain 20 through 2,896
flops with a latency of 2,895 cycles, and the sign-off's ``equiv`` check
passed on ``route-17`` (6 of 6 items).

One leaf of the gather stage ran 81 um along the east strip. The step after
the tree splits every leaf whose registers spread over more than 60 um, with
a copy of the leaf driver at the far half. In ``route-15`` the split ran ahead
of the repair, which placed the registers again and left an 89 um leaf at
70 ps of slew, so the split now follows the repair. The repair after global
routing spread that leaf again in ``route-18`` (85 um, 87 ps), which also made
its registers the late end of the port skew, so the tree builder now keeps
every leaf within 40 um (``route-19``). The slew then passed, but the gather
stage's output registers still arrived 35 ps after the mean of the port
registers at SS, 0.8 ps over the bound on 18 of 149 registers, and the port
skew stays open.

.. list-table::
   :header-rows: 1

   * - Run
     - Port skew, worst (ps)
     - Clock slew at TT (ps)
     - Clock items
   * - ``ci-6``
     - 247.1 (``scan_in[20]``, ``scan_in[21]``)
     - 62.9
     - 16 of 22
   * - ``route-12``
     - 32.5
     - 57.3
     - all passed
   * - ``route-15``
     - 37.5 (chain ends in ``u_distribute``)
     - 70.2
     - 19 of 22
   * - ``route-18``
     - 46.5 (``u_gather.dec_data``)
     - 87.1
     - 17 of 22
   * - ``route-19``
     - 34.6 (``u_gather.dec_data``)
     - 53.5
     - 21 of 22

Skew across the partition ports
===============================

The flat timing of ``route-12`` showed the slices' port registers 21 ps after
the top's registers at the partition ports, which lie in the early half of the
top's tree::

    level      registers      mean               range
    veq_slice       2920     456.7    450.9 to   471.7
    veq_top         1049     435.6    425.9 to   444.0

The tree builder had already tapped the slices' clock pins later than they
needed, so delay buffers could not help. The partition clock step now aims
each pin at the mean arrival of the top registers that exchange data with that
partition, moves a late pin up past its leaf buffer where that brings it
nearer, and keeps a delay buffer only where it does. Moving a pin further up,
onto a trunk (``route-13``, ``route-16``), hung it on a net that the estimate
reads some 30 ps late, and the pin came out 22 ps early. With one level,
``route-18`` still left one pair 0.3 ps over the bound at SS, a dec_data
register at the late end of a slice against a gather register at the early
end of the top, and ``route-19`` none.

.. list-table::
   :header-rows: 1

   * - Run
     - Flat skew SS (ps)
     - Pairs over 33.875 ps
     - Flat skew FF (ps)
   * - ``ci-6``
     - 35.9
     - 6
     - 20.8
   * - ``route-12``, target per partition
     - 41.7
     - 12
     -
   * - ``route-16``, up to two levels
     - 47.9
     - 50
     - 32.7
   * - ``route-17``, one level
     - 23.1
     - 0
     -
   * - ``route-18``, one level
     - 34.1
     - 1
     - 25.7
   * - ``route-19``, leaves within 40 um
     - 23.6
     - 0
     - 21.4

Hold buffers
============

The hold buffers of ``ci-6``, by the endpoint that each string serves:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - ``ci-6``
     - ``route-12``
     - ``route-19``
   * - ``u_ring_close`` (ring from slice 3)
     - 2,116
     - 962
     - 842
   * - front end retiming (from the ADC capture)
     - 2,100
     - 457
     - 1,736
   * - transmit feedthrough
     - 391
     - 108
     - 133
   * - gather (decisions from the slices)
     - 301
     - 293
     - 78
   * - scan inputs
     - 254
     - 869
     - 791
   * - update fanout, distribution, crossing and other
     - 457
     - 386
     - 263
   * - total
     - 5,619
     - 3,075
     - 3,843

Almost all are added after global routing, 4,744 of them in ``ci-6``. That
estimate prices the clock trunks, which carry a non-default rule, at about
1.5 times their extracted capacitance (42 fF against 28 fF on one trunk net),
so the top's tree reads 40 to 70 ps late at FF there, while the partition
clock pins, tapped high in the tree, hardly move. The ring close read -33 ps
of hold at global routing, and +127 ps once routed with ten buffers on each
bit. The flow's repair after global routing now keeps a hold margin of -40 ps
at the top, so it pads no end that meets hold. It still repairs the estimate's
misses: a margin below 0 does not stop that.

The hook after global routing, ``flow/hooks/report_route.tcl``, repairs hold
there a second time at a margin of 0, and inserted 4,278 of the 4,765 buffers
of ``route-15``. With that pass left out of a copy of the hook (``route-15x``,
from the same clock tree database) the top had 487 hold buffers. The routed
top then missed hold by 6.0 ps at SS and 3.7 ps at FF on a few endpoints,
which the ECO brought to +1.7 ps. Skipping the flow's repair after global
routing altogether (``route-15`` to ``route-17``) left 13 pins over the slew
limit at sign-off, so it was taken back. Of the 3,843 hold buffers of
``route-19``, 805 come from the clock tree stage and 3,038 from global
routing, which is where the count can still fall by some 3,000.

West strip and the ECO
======================

The west strip holds ``u_ring_close`` between y = 90 and 170 um, where the
ring leaves slice 3 and enters slice 0, and the transmit output stage in the
north half beside its ports. In ``ci-6`` the strip's band beside the middle
channel held 1,966 hold buffers next to 238 ring-close cells, and its mouth
into the channel carried most of the global route's overflow there. In
``route-19`` the same band held 851 hold buffers.

With the strip cleared, the top's ECO stage buffers as well as sizes. Its
hold pass repairs only ends that miss, since at a margin of 0 it also padded
3,264 ends that met hold with 2,740 buffers in the routed top (``route-14``,
stopped).

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup before the ECO (ps)
     - After (ps)
     - Router violations
   * - ``route-13``, sizing only
     - -29.8
     - rejected
     - 1
   * - ``route-15``, with buffering
     - -31.2
     - +3.2
     - 0
   * - ``route-16``, with buffering
     - -23.6
     - +10.1
     - 0
   * - ``route-17``, with buffering
     - -16.3
     - +7.9
     - 0
   * - ``route-19``, with buffering
     - -5.3
     - +10.2
     - 0

Shift hold at the top's own scan inputs
=======================================

``route-17`` missed hold in ``shift`` by 6.0 ps at SS (11.2 ps in the flat
timing) from ``scan_in[20]`` to its chain head, whose leaf came out late. The
flow repairs hold in ``func`` only, where the scan inputs carry nothing, so
the top's own chain heads now get the two delay buffers that the partitions'
scan inputs already had. ``route-19`` met hold in ``shift`` by 15.0 ps at SS
and 3.0 ps at FF in the flat timing.

Not checked
===========

The whole sign-off was not run, and the sign-off's ``equiv`` check was run on
``route-17`` only. The partitions were not laid out again after the last
change to the ECO's hold pass, which they share. The flat timing's listed
skew item and the sign-off's listed clock items of the top and the
adaptation's listed slack and electrical items no longer match what fails.
