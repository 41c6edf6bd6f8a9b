===============================================
Whole sign-off of the adaptation partition, 1
===============================================

The first whole sign-off run of ``veq_adapt`` read the final database of its
first full route (``route-3`` of the partitions, with the 25 ps minimum input
delay), in both modes at every corner. It took 21 minutes with four cores.

Result: SIGNOFF FAIL, 22 checks passed and six failed. Timing, placement,
routing, DRC, LVS, the bench, coverage, gate-level simulation and mutants
passed.

::

    PASS  slack        36 of 36 items passed
    FAIL  structure    fail drivers: scan_out[0]
    FAIL  equiv        fail macros: u_pair.g_bank[5].u_bank.u_regfile/wdata_in[24]
    FAIL  clocks       fail slew/func/TT: 103.08 ps (at most 60); 143 of 2504 pins over
                       fail port_skew/func/SS/rx_clk: 0.035512 ns (at most 0.033875)
    FAIL  ir           fail drop/VDD: 1.2743 % (at most 0.5)
    PASS  mutants      survivor 9 (u_live rounding clamp), survivor 97 (u_pair step register)

Cause and fix
=============

The structure, equivalence and RTL failures have one cause. The scan stitch
moved ``scan_out[0]`` off a tie net that also fed bit 24 of a coefficient
bank's write data, and that net kept the port's name, so the written netlist
joined the bank bit to the port. The stitch now takes over a buffer only where
it drives the port alone, and renames a tie net that keeps other loads. The
unread inputs ``cfg_wdata[31:24]`` are listed with their reason.

The clock slew at TT comes from the gated branches of the bank registers, and
the drop from a partition grid fed only over its M6 pins, 1.27% against the
partition's 0.5%. Both stay open in the pending list. The two surviving
mutants need tests that drive a master to the rounding clamp, and that show a
step register loaded outside a valid position. Neither test exists yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - 10.7 ps
   * - hold slack
     - 7.1 ps
   * - power at the workload
     - 61.5 mW
   * - die area
     - 4,229 um²
   * - synthesized cells
     - 12,491
