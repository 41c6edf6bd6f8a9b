===============
ADC macro views
===============

The receive ADC (``rx_adc``, instance ``u_adc``) is a black box from the
mixed-signal team. It delivers 72 seven-bit samples every rx_clk cycle on
``dout`` and the divided clock ``clk_div``, which is the root of rx_clk. The
equalizer sees it only through the views on this page: a LEF abstract, Liberty
timing at three corners, a simulation model and an RTL stub with ports alone.
All of them are written from the macro's figures (size, pin face, supply strips
and the data valid window), not from a layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``macros/rx_adc/rx_adc.lef``
   * - Timing, slow, typical and fast
     - ``macros/rx_adc/rx_adc_ss.lib``, ``rx_adc_tt.lib``, ``rx_adc_ff.lib``
   * - Simulation model
     - ``macros/rx_adc/rx_adc_model.sv``
   * - RTL stub
     - ``macros/rx_adc/rtl/rx_adc.sv``

The LEF and Liberty files are generated. Change the figures in
``macros/rx_adc/make_views.py`` and run ``python3 macros/rx_adc/make_views.py``
to rewrite all four. Never edit the generated files by hand.

Outline and placement
=====================

The macro is 140 um wide and 90 um deep (area 12,600 um\ :sup:`2`). It is
placed centred on the south edge of the die in orientation R0, so its pins face
north toward the front end. The floorplan keeps a placement halo of 10 um on
the west, south and east sides and 3 um on the north (pin) side.

The block places the macro's origin at x = 179.424 um, a multiple of the M5
track pitch (0.048 um), so every pin lies on an M5 track of the top. Keep the
origin on that grid: off it, the router finds no access point for the pins. It is not
a multiple of the M7 pitch (0.064 um), so the supply strips lie half an M7
pitch (0.032 um) off the top's M7 tracks.

No signal may be routed over the macro below M8. The LEF therefore obstructs M1
to M7 over the whole outline, and leaves only the pin shapes free on M5: beside
and between the pins the M5 blockage reaches the north edge. A pin is reached
along its own M5 track from the north, and the via to the next layer lies
outside the outline.

Pins
====

The 505 signal pins are on M5, the vertical layer that the top uses for its
vertical pins. Each pin is 0.024 um wide (the M5 minimum width) and 0.48 um
long, reaching the north edge. The pins sit one every five M5 tracks, a pitch of
0.24 um, so the row spans 120.96 um and is centred on the face with about
9.5 um free at each end. ``clk_div`` is the middle pin, at the centre of the
face. Sample k is ``dout[7k+6:7k]``, and within each group the samples run
west to east with bits 0 to 6 of a sample in order.

.. list-table:: Pin order, west to east (x of pin centres in the macro frame)
   :header-rows: 1

   * - Pins
     - Content
     - West pin
     - East pin
   * - 0 to 125
     - samples 54 to 71
     - ``dout[378]`` at 9.516 um
     - ``dout[503]`` at 39.516 um
   * - 126 to 251
     - samples 0 to 17
     - ``dout[0]`` at 39.756 um
     - ``dout[125]`` at 69.756 um
   * - 252
     - divided clock
     - ``clk_div`` at 69.996 um
     -
   * - 253 to 378
     - samples 18 to 35
     - ``dout[126]`` at 70.236 um
     - ``dout[251]`` at 100.236 um
   * - 379 to 504
     - samples 36 to 53
     - ``dout[252]`` at 100.476 um
     - ``dout[377]`` at 130.476 um

Every pin spans y = 89.52 um to 90.0 um. The order follows the floorplan: the
samples of slices 3 and 0 leave the west half of the face and those of slices
1 and 2 the east half, with the clock in between.

Supplies
========

The macro draws 150 mA (105 mW at 0.7 V). VDD and VSS are pins on vertical M7
strips that cross the macro from y = 1.0 um to 89.0 um. There are 27 strips of
each rail, 0.544 um wide (the widest M7 width that the kit allows), alternating
VDD and VSS every 2.56 um, so each rail repeats every 5.12 um. The first VDD
strip is centred at x = 2.128 um and the last VSS strip at x = 137.808 um.
Each strip carries about 5.6 mA, which the top's M8 and M9 power plate feeds
through V7 vias wherever an M8 strap crosses it. The strips are pins, not
obstructions, so the power grid generator connects to them as to any macro's
supply pins.

Timing
======

``dout`` is valid from 60 ps to 237 ps after the rising edge at ``clk_div``.
The timer keeps only one of two parallel arcs between the same pins, so each
Liberty file holds one bound. Each file has one arc from the output
``clk_div`` to every ``dout`` bit (``timing_type : rising_edge``). OpenSTA
warns that the arc starts at an output pin and keeps it. ``clk_div`` is an
output with ``clock : true``, and the constraints create rx_clk on it.

.. list-table:: Corners
   :header-rows: 1

   * - File
     - Conditions
     - clk_div to dout
     - Output transition, 0.72 to 46.08 fF
   * - ``rx_adc_ss.lib``
     - PVT_0P63V_100C (0.63 V, 100 C)
     - 237 ps
     - 17.2 to 89.7 ps
   * - ``rx_adc_tt.lib``
     - PVT_0P7V_25C (0.7 V, 25 C)
     - 150 ps
     - 12.9 to 67.3 ps
   * - ``rx_adc_ff.lib``
     - PVT_0P77V_0C (0.77 V, 0 C)
     - 60 ps
     - 10.7 to 53.8 ps

The slow file gives the late bound for setup and the fast file the early bound
for hold. The typical file takes 150 ps, near the middle of the window, for
reports at typical conditions only. The delay tables are flat over the load,
because the window is given at the pin. The load shows in the output
transition only, which grows as a strong kit buffer's does. The maximum load
is 46.08 fF a pin. Note that a flat timing run must check both bounds at both
corners, as the specification's section Clocks describes, because each file
carries only one.

The conditions, the units (time in ps, capacitance in fF) and the slew and
delay thresholds are those of the kit's own Liberty files at the same corners.
Both supplies are ``pg_pin`` entries, and every signal pin names them as its
related power and ground.

Simulation model
================

``rx_adc_model.sv`` defines module ``rx_adc`` with the stub's ports. It makes
``clk_div`` itself, low at time 0 and rising first half a period later. The
period comes from the testbench package, ``veq_tb_pkg::adc_period_ns`` (a real
that the testbench must set at time 0), and is read 1 ps after time 0. At every
rising edge the model calls ``veq_tb_pkg::adc_next_block()`` and drives the
returned 504 bits on ``dout`` 237 ps later, which is the slow bound, so the
falling-edge capture of the front end is exercised at its latest data.
``dout`` is 0 until the first block arrives.

The model uses time literals and no time unit of its own, so it runs under any
timescale whose precision is 1 ps or finer. Each edge is scheduled from time 0,
so rounding to the precision never accumulates (at 1 ps precision the half
periods alternate between 338 ps and 339 ps). The model stops with a fatal
error when the period is not longer than 237 ps, which also catches a period
that was never set.

Checks
======

The following checks were run on the generated views.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - OpenSTA reads each Liberty file, links a wrapper around ``rx_adc``, and
       reports the arcs from ``clk_div`` to ``dout[0]`` and ``dout[503]``
     - 505 edges from ``clk_div``, delays 237, 150 and 60 ps, one warning
       (arc from an output pin)
   * - OpenSTA reads the kit's slow Liberty and ``rx_adc_ss.lib`` together
     - no unit conflict
   * - Yosys reads each Liberty file
     - no error
   * - OpenROAD reads the kit's technology LEF and ``rx_adc.lef``
     - 507 pins, 140 x 90 um, class BLOCK, obstructions on M1 to M7
   * - OpenROAD routes 505 nets from the macro's pins to die pins 20 um to the
       north, with the macro's origin on the M5 track grid, once with each die
       pin above its macro pin and once with the die pins 4.992 um east
     - no DRC violations; every net reaches its pin from the north on M5, and
       no wire lies inside the outline. With the origin off the M5 grid
       (x = 10 um) the router found no access point for the pins.
   * - The project's routing check (``make check-routing-layers``) on the
       routed top
     - no signal shape below M8 inside the outline; 505 nets end on their
       own pins, 0.048 um inside the north edge
   * - The simulation model with a stand-in package, at 1 ns/1 ps, 1 ps/1 fs
       and 1 ns/1 fs, in Icarus Verilog, Verilator (``--timing``) and the
       four-state simulator
     - first edge at half a period, 1000 edges in 999 periods within 1 ps,
       data 237 ps after the edge

Not checked: current density and IR drop in the strips (that is the top's
power analysis), and the views against a layout, which the black box does not
have.
