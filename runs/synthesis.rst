=============================
First synthesis of the levels
=============================

Each level was synthesized from its RTL as it stood, at the SS corner with
the RVT and LVT cells and the level's functional constraints, with every RTL
register kept under its own name and polarity. The top kept the four slices,
the adaptation and the ADC as boxes. Each netlist was then proved equal to
its RTL, and its constraints were read by the sign-off command's early run in
both modes.

Results
=======

The slack columns are from OpenSTA on the netlist with ideal clocks, the
functional SDC and no wires. The layout estimate of synthesis, which adds
wires, port buffers and a clock tree, is given beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (µm²)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Layout estimate
     - Equivalence
   * - ``veq_slice``
     - 58,858
     - 11,184
     - 10,851
     - 65.4
     - −20.6
     - misses by 83 ps
     - equal, 18 s
   * - ``veq_adapt``
     - 12,636
     - 2,504
     - 2,237
     - −18.8
     - −7.3
     - misses by 36 ps
     - equal, 5 s
   * - ``veq_top``
     - 25,982
     - 6,251
     - 16,516
     - 6.7
     - −20.6
     - misses by 26 ps
     - equal, 6 s

The top's area includes the ADC's 12,600 µm². Its slack leaves out the paths
into and out of the partitions, whose Liberty views do not exist yet.

Findings
========

The slice's estimate misses at ``cap_busy``, which one NAND2 gate drives
from two registers. The estimate counts a 145 ps clock tree against the
460 ps output budget. The constraints count port budgets from the mean clock
arrival at the port registers, so the tree drops out in sign-off, and OpenSTA
shows 103 ps to spare on that path.

The adaptation misses by 18.8 ps from ``cfg_req`` to the registers of
``cfg_addr`` and ``cfg_wdata``. ``cfg_req`` enables all of them straight from
the pin, so the pin drives 41 loads before an AO32 gate::

    540.0  540.0 v input external delay
     54.6  594.6 v cfg_req (in)
     37.8  632.4 ^ _14940_/Y (INVx8_ASAP7_75t_L)
     46.4  678.8 ^ _17286_/Y (AO32x1_ASAP7_75t_R)

That run had an input budget of 540 ps. The budget was then derived again
(the timing guide, section Partition ports) with room for one gate behind
the port buffer, which gave 500 ps, and the path still misses by 18.8 ps.
Registering the ``cfg_*`` inputs without an enable, and qualifying them with
the registered ``cfg_req``, leaves one buffer between each pin and its
register.

The hold misses are all paths from input ports with a minimum delay of 0 to a
register right behind the pin (``tx_in_data``, ``smp_prev``, ``rst_n``). With
ideal clocks they miss by the flop's hold time and uncertainty, and the
layout's hold repair adds a delay cell to each.

The equivalence check was seen to fail once. A netlist of the adaptation
that was synthesized before its RTL changed ended with exit 2, a master bank
box without a partner in the RTL. After synthesis of the new RTL the check
passed.

Not run
=======

The design descriptions (``designs/*.json``) did not exist yet. Synthesis
and the equivalence check read the package and each level's file and found
the other modules in ``rtl/`` by name. The early sign-off runs used stand-in
descriptions with the file lists that the equivalence check read, and passed
lock, sdc, constrained and exceptions at every level. The crossing check needs a layout, and the top's paths into and out of the
partitions need the partitions' views. Both were run once on stand-ins: an
unplaced DEF of the top's netlist, and abstract views of the two partitions
made from their ports (setup 120 ps, clock to output 180 ps). Two faults in
the sign-off configuration and the shift constraints showed and were mended:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Fix
     - After
   * - crossings
     - logic between stage 1 and 2 of the ``ack`` and ``not_ready``
       synchronizers takes ``ahb_hresetn``
     - ``gated_by = ["ahb_hresetn"]`` on that entry
     - pass
   * - constrained, shift
     - ``u_adc/clk_div`` is a register clock pin without a clock, and the ADC
       clock reaches ``fec_clk`` as an unlisted crossing
     - case analysis 0 on ``u_adc/clk_div`` in shift
     - pass

Neither check has run on the real views or a real layout.
