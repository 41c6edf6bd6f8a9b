==========================================
Clock arrivals in the flow and in sign-off
==========================================

The five attempts on the top's port skew (``route-28`` to ``route-31`` and
``eco-clock-1``) were judged by the flow's latency report, which read the
rx_clk registers about 30 ps later than the sign-off's clocks check. This
run (``clock-match-1``) compares the two on the layout of ``route-30``,
which ``rel-3`` reproduced by checksum, and makes the flow measure as
sign-off does.

Two sessions were compared at SS, and again at FF:

* the flow's, loaded as its final report loads the level: both corners,
  the flow's own extraction read for each corner;
* a sign-off-like session: one corner, the layout extracted afresh by the
  sign-off command (taken from its ``--only clocks`` run), the SDC read with
  ``::clock_tree_built`` set, on-chip variation, and the same helper that the
  constraints source for the mean arrival.

Both read every rx_clk register's arrival early and late. The register
pair followed stage by stage was ``u_gather.dec_data[75]`` (a gather
register in the east strip, the worst in ``rel-3``) and
``u_front_end.gen_trim[47].product_high[0]`` (a register of the bulk).

Where the 30 ps came from
=========================

Most of it was the definition, not the layout.

* Sign-off takes a register's arrival midway between its early and late
  latency. The flow's latency report took the late arrival, with the 5%
  late derate, 35 ps later on the bulk register (435.2 ps against
  399.9 ps).
* Sign-off's mean counts every register of the clock, falling-edge ones
  from the falling edge, so the ADC's 504 capture flops (about 157 ps) pull
  it to 385.2 ps. The constraints' helper, run inside the layout tool,
  averages only the rising-edge registers and gives 407.0 ps. The flow
  therefore saw the port registers 22 ps nearer the mean than sign-off.

Register by register, the midpoints of the two sessions agree. Over 5,287
registers at SS the flow reads 0.08 ps early on average (-5.9 to +2.1 ps),
and 1.3 ps early at FF. The 144 gather registers in the east strip read
5.1 ps early at both corners (4.6 to 5.8 ps). Along the clock path of
``dec_data[75]`` (late arrival at SS, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Sign-off
     - Flow minus sign-off, so far
   * - root multiplexer ``_29727_``, cell
     - 51.6
     - 48.2
     - +3.5
   * - wire into ``clkbuf_3_1__f``
     - 6.5
     - 7.8
     - +1.7
   * - wire into ``clkbuf_5_2_0`` (127 um)
     - 15.0
     - 17.4
     - -2.0
   * - ``clkbuf_5_2_0``, cell
     - 44.0
     - 45.7
     - -3.7
   * - wire into ``clkbuf_10_23`` (63 um)
     - 9.1
     - 9.7
     - -4.5
   * - at the clock pin of ``u_gather.middle_data[75]``, on the same leaf
     - 446.6
     - 450.0
     - -3.4

The two extractions agree on the clock nets of that path within 2% of
resistance and capacitance (for example ``clknet_4_1_0_net404``: 2,799 and
2,809 ohm, 25.5 and 25.9 fF), and setting the via resistance of the cut
layers before the flow's extraction changed no arrival by as much as
0.01 ps. The remaining 5 ps on the strips lies in how the two timers reduce
the long clock wires into the strips, and in the slews they hand on, and
was not traced further.

What changed in the flow
========================

``flow/hooks/clock_arrivals.tcl`` measures as sign-off does: the midpoint
of early and late, at each register's capture edge, falling-edge registers
counted from the falling edge, macros and clock gates left out, and the
port registers found from the paths to and from the ports. The latency
report of the clock tree stage and of the final report now prints those
figures, and the ECO steps read the parasitics for each corner.

.. list-table:: rx_clk on the layout of route-30 (ps)
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow before
     - Flow after
   * - mean at SS
     - 385.2
     - 475.8 (late, rising edge only); 407.0 (helper)
     - 384.6
   * - ``dec_data[75]`` at SS
     - 421.0
     - 450.8 (late)
     - 416.3
   * - worst port register at SS
     - +35.8 (``dec_data[75]``)
     - not reported
     - +31.7 (``dec_data[75]``)
   * - mean at FF
     - 234.3
     - 246.1 (helper); the report gave none
     - 232.8
   * - ``dec_data[75]`` at FF
     - 261.1
     - 276.3 (late)
     - 256.3
   * - worst port register at FF
     - +27.2 (``dec_data[12]``)
     - not reported
     - +23.5 (``dec_data[75]``)

The means now agree within 0.6 ps at SS and 1.5 ps at FF, and the strips'
registers within about 5 ps, the flow reading them early. A strip register
that the flow puts within 29 ps of the mean at SS can still miss
sign-off's 33.875 ps, so the flow's clock work aims below that, and every
clock change is judged by sign-off's own clocks check.

Not done: the flow's timer was not brought to sign-off's on the long
wires, and the SDC helper's mean inside the layout tool, which sets the
reference register of the port budgets during the flow, still leaves out
the falling-edge registers. The budgets in the flow therefore count from a
register near 407 ps at SS where sign-off's count from one near 385 ps.
