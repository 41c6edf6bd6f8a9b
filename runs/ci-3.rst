=====================================
Clean build of every level, ci-3
=====================================

The continuous integration script ran on a clean clone at commit 67ff4d5,
with an empty home folder, and passed all 30 steps in 19 minutes. It is the
first build in which every level meets setup and hold at SS and FF after
routing, and in which flat timing across the levels passes.

Two changes since the first routed top decided it. The scan inputs of the
two chains that start at the falling-edge ADC capture flops are timed from
the falling edge, because half a cycle did not reach the capture flops from
the north-edge scan pins (-300 ps). The partitions' data inputs get a 25 ps
minimum input delay, the least clock-to-output of the registers that launch
them, because derate on both clock paths left the slice's input registers
no hold window (-20.6 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Router violations
   * - veq_slice
     - +11.9
     - +0.3
     - +6.2
     - 0
   * - veq_adapt
     - +6.6
     - +16.4
     - +7.7
     - 0
   * - veq_top
     - +6.5
     - +24.5
     - +7.7
     - 0
   * - flat, both levels
     - +6.5
     - +16.6
     - +4.4
     - 

The ADC window holds with both bounds at both corners, the least margin
76.6 ps on the late bound at FF. The early run of the top leaves one listed
item open: 144 inputs of u_ring_close have no arrival, because the slice's
timing view gives its constant ring_out bits no arc. A second clean build at
the commit before gave the same figures to the last digit.

The next clean build, ci-4 at commit 60dc5ca, added mutants at every level
to the function checks. It passed all 30 steps in 27 minutes with the same
layout figures.
