===============================
First routing of the partitions
===============================

Both partitions were taken from their netlists to GDS with scan, the clock
tree, routing, fill, the ECO stage and their views, side by side with four
threads each. Timing is at SS for setup and at SS and FF for hold, with
propagated clocks and parasitics extracted from the routed layout.

Memory pins off the tracks
==========================

In route-1 global routing of both partitions stopped at once: the router
found no access point for ``u_capture.u_ram.u_macro/rd_out[0]`` and 516
other memory pins, which lay on no track of their layer (router log excerpt
in ``tools/logs/route_partitions.txt``).

The memories were placed at the floorplan's exact coordinates, on the row
grid. Their M4 pins then lie between the M4 tracks (pitch 0.048 um), because
the RAM's y of 85.86 um and the register files' 8.37 um are no multiples of
the pitch. The macro hook now lets the placement command put each macro on
the track grid, which moves it by less than a pitch (the RAM to 85.824 um,
the register files to 8.4 um). The top's partitions and ADC move by up to
0.036 um for the same reason.

Port hold
=========

In route-2 every partition path met setup, but hold at the input ports did
not, in the slice by up to 21 ps at SS and 18 ps at FF::

    Startpoint: smp_prev[11] (input port clocked by rx_clk)
    Endpoint: u_inputs.previous_samples[11]$_DFF_P_
     222.4  222.4   clock network delay (propagated)
       0.0  222.4 v input external delay
     ...
     269.0  269.0   clock network delay (propagated)
                        -21.2   slack (VIOLATED)

The same path has 31.6 ps of setup slack at SS. Both budgets count from the
reference register's arrival, with the 5% derate on the 255 ps tree of the
reference register and of the capturing one, which takes about 45 ps from
each side. A delay that cures FF hold costs nearly twice as much at SS, so
no buffer fits the window, and the repair leaves these ports. A second hold
pass without the 10 ps margin was added after the tree, after global
routing and in the ECO, and the ECO now keeps its change only where the
worst misses shrink (in the slice its hold repair had cost 6 ps of setup and
cured nothing).

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Hold TNS SS / FF (ps)
     - Overflow
     - Router DRC
     - Wall time
     - Peak memory
   * - ``veq_slice``
     - route-2
     - +0.1
     - -21.2 / -18.3
     - -943 / -2341
     - 3
     - 0
     - 2 min 44 s
     - 1.4 GB
   * - ``veq_slice``
     - route-3
     - +5.3
     - -20.6 / -17.4
     - -1566 / -1959
     - 3
     - 0
     - 2 min 41 s
     - 1.4 GB
   * - ``veq_adapt``
     - route-2
     - -0.2
     - -4.0 / -3.9
     - -48 / -52
     - 125
     - 0
     - 1 min 2 s
     - 0.6 GB
   * - ``veq_adapt``
     - route-3
     - -0.8
     - +0.3 / -3.5
     - 0 / -26
     - 109
     - 0
     - 58 s
     - 0.6 GB

Route-3 also orders the chains by nearest neighbour in place of rows. The
overflow is counted against the router's derated capacity after the repairs
of global routing, on edges that all keep free tracks. The adaptation's is
on M6 and M4 over its register files, and detailed routing cleared it.
Setup of the adaptation misses by 0.8 ps on the reset input, whose hold
buffers fill its window.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Scan flops
     - Cell area (µm²)
     - Utilization
     - Hold buffers after the tree
   * - ``veq_slice``
     - 69,028
     - 11,184
     - 12,660
     - 72%
     - 1,170
   * - ``veq_adapt``
     - 15,419
     - 2,504
     - 2,797
     - 73%
     - 876

Not checked
===========

The port hold misses need a change of the constraints. Sign-off has not
been run on these layouts. The router's buffering against crosstalk was
turned off only after these runs, for the top, and the partitions have not
been routed again with it off.
