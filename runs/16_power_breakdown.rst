Run 16: power breakdown of release 1.0
======================================

``make power-breakdown`` on release 1.0's closed base, with the power table
(``power/instances.tsv``) and the typical-corner extraction of run 15's base sign-off: the
bench workload at 9.090 ns, 317.5 us of simulated time. ``scripts/power_breakdown.tcl``
walks the clock networks from the ``clk`` and ``tref_clk`` ports through buffers,
inverters, delay cells and clock gates, counts every cell that drives a clock net as the
clock network, and groups the rest as registers, macros and combinational logic. The full
output, with sign-off's own lines, is in ``runs/16_power_breakdown.txt``.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock network
     - 24.231
     - 30.3%
   * - Registers
     - 19.369
     - 24.2%
   * - Combinational logic
     - 10.004
     - 12.5%
   * - Macros (8 banks)
     - 26.473
     - 33.1%
   * - Total (sign-off's ``power_mw``)
     - 80.077
     -

The groups add up to sign-off's total, and the clock network and the registers equal
sign-off's ``clock_power_mw`` (24.23) and ``sequential_power_mw`` (19.37). The clock
network has 2,611 cells: 2,147 sg13g2_buf_16, 58 buf_8, 2 buf_1, 338 inverters used as
dummy loads (220 inv_1, 53 inv_2, 40 inv_4, 18 inv_8 and 7 inv_16) and the 66 clock gates.
A flip-flop of ``clk`` sits 13 to 18 cells behind the pin, 4,574 of the 6,791 at 17, and
the five buf_16 of the root chain are part of every path.

Its nets hold 59.5 pF of wire and 60.6 pF of pin load at the typical corner. Of the pin
load, the flip-flops' clock pins are about 20.2 pF (6,791 at 2.98 fF) and the buf_16
inputs about 37 pF. The ``clk`` port's own net carries 0.34 pF of wire. Although half of
the flip-flops sit behind clock gates, the gated branches take only 0.66 mW (2.7% of the
clock network) on the workload, because the gates are mostly closed. The free tree, its
buf_16 stages and its long leaf wires, is therefore where the power goes.

What this decides
-----------------

* The new tree must cut the free tree's buffers and their input load: smaller buffers
  sized by their load, fewer stages, no chain at the root and no dummy loads.
* The gated branches are not worth restructuring for power, but the gates' placement
  decides the skew (run 17).
* The registers (19.4 mW) and macros (26.5 mW) are left as they are for now. Whether a
  register group is loaded while unchanged, or a bank enabled while its data is
  discarded, has not been examined yet, so the RTL stays frozen at a031be4.

``make power-breakdown-fault`` shows the script failing on a table with an unread line,
on a table without one clock buffer's row, and without the table.
