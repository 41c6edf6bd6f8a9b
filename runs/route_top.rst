========================
First routing of the top
========================

The top was floorplanned again around the routed partitions' views, placed
with its scan chains, given its clock tree and routed to GDS with the
partitions' GDS merged. Timing is at SS and FF with propagated clocks and
extracted parasitics, the partitions timed through their views.

Clock tree
==========

In cts-1 the top's registers came out at 600 ps of latency, the capture flops
too, and the repair put 3,801 hold buffers on the ADC's data pins::

    clkbuf_0__07533_    INVx11  (222.5, 145.0)
    _30393_             OA222x2 (168.3, 291.1)   rise 171.2
    u_adc               rx_adc  (179.4,   0.0)

The root multiplexer had been placed at the scan ports on the north edge,
so the divided clock ran 290 um north before the tree came back south. It is
now held by a region just above the ADC's clock pin. The capture flops,
which the tree balances with every other sink, are cut off where their
branch joins the tree and hung on their own buffer at the multiplexer. In
cts-2 the branch's eight heads were moved one by one up the tree, which
spread the capture flops from 194 to 333 ps. In cts-3 they share one buffer.

The same run also showed chain hops of 450 um between the strips, because
rows across the whole die ordered the 437 flops of the ``tx_clk`` chain.
Chains are now ordered by nearest neighbour.

.. list-table:: Latency at SS (ps)
   :header-rows: 1

   * - Run
     - Top registers (mean)
     - Capture flops
     - Slice clock pins
     - Hold buffers
     - Setup WNS
   * - cts-1
     - 601
     - 597 to 607
     - 396 to 397
     - 3,801
     - -489.5
   * - cts-2
     - 577
     - 194 to 333
     - 328 to 330
     - 1,676
     - -444.4
   * - cts-3
     - 486
     - 171 to 180
     - 228 to 241
     - 401
     - -420.9

Routing
=======

In route-1 global routing stopped on its overflow (687 tracks over the
derated capacity, 15 edges short of tracks), at the east end of the middle
channel. With ``-allow_congestion`` the repair after global routing then
inserted 7,134 buffers on 7,039 nets: it found 5,786 nets into or over the
partitions that it judged to need sharper edges, and the incremental route
afterwards left an overflow of 12,431 (log excerpt in
``tools/logs/route_top.txt``).

That buffering answers crosstalk, which no limit of the constraints asks
for, and it is turned off now before global routing. In route-2 the repair
added 6 buffers, and the global route ended 835 tracks over the derated
capacity, with free tracks on every edge. Detailed routing took 4 min 43 s
and left 10 violations where the middle channel meets the west and east
strips. A further round of detailed routing with another seed, which the
route stage now runs while violations remain, cleared them in 22 s. After
detailed routing the gather's second stage missed setup by up to 125 ps, on
wires that the router led round the crowded east end of the middle channel.

The macro placement moves the ADC by 0.036 um onto the routing tracks, and
the floorplan check found the halo blockage 0.036 um west of the ADC's halo.
The halo and the rows cut out of it now follow the placed ADC. Route-3 ran
the whole top again from its floorplan. Its global route ended 439 tracks
over the derated capacity (two edges over the real tracks, at the west end
of the middle channel), and detailed routing closed in one call.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS SS / FF (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Router DRC
   * - route-2
     - -303.0 / -109.6
     - -1219.2
     - -3.7 / +3.4
     - 835
     - 0 after a second call
   * - route-3, global route
     - -357.9
     - -662.6
     - +12.7
     - 439
     -
   * - route-3, final
     - -300.3 / -111.5
     - -560.0
     - +17.5 / +6.1
     -
     - 0

In route-3 the capture flops sit at 154 to 166 ps, the top's rising-edge
registers at 445 ps on average, and the slices' clock pins at 216 ps. The top
has 33,716 standard cells of its own, 6,332 of them scan flops, and 332 hold
buffers were added after the tree. The whole level ran from its floorplan to
the GDS in 4 min 10 s, with a peak of 2.1 GB.

What remains
============

Only two paths miss, for a reason in the constraints. In functional mode the
scan inputs are timed against the mean arrival of the rising-edge registers,
and ``scan_in[20]`` and ``scan_in[21]`` feed the falling-edge capture flops,
whose branch is about 290 ps earlier by design::

    Startpoint: scan_in[20] (input port clocked by rx_clk)
    Endpoint: u_front_end.capture[120]$_DFF_N_
                             -300.3   slack (VIOLATED)

The ECO stage tried a repair on route-3, which routed clean in 8 min but
left the worst setup at -1060.9 ps and the total at -5216.9 ps against
-560.0, so it kept the final database as it was. A repair cannot mend the
two scan paths, and it spent itself on them.

The netlist changed between cts-1 and cts-2 (6,251 to 6,332 flops), so the
runs before and after compare the tree, not the logic.

Not checked
===========

Sign-off, flat timing with the partitions' netlists and the static drop
were not run. Shift mode was not timed in the flow.
