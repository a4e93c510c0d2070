Second pass on the frozen RTL
=============================

Run signoff-2 took the RTL frozen at 0c03566 to GDS with the outline fixed at the freeze
(156.978 x 309.690 um) and ran the whole sign-off command on it. The excerpt of the report is
in ``signoff-2_excerpt.txt``.

Everything that failed in the first pass for reasons of the layout or the constraints passed.
The DRC markers of the power grid's via stacks were gone, the reset bypass kept ``rst_n``
away from the logic, so the crossings check found only the listed synchronizers and held
words, and the unread inputs were listed with their reasons. The testbench passed all twelve
runs on the RTL, and coverage reached 98.98% of lines and 96.09% of branches.

Three checks still failed.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Report
     - Diagnosis and next step
   * - gatesim
     - core_reset failed on both netlists from the third random start and from all ones: a
       counter read cut by the core reset ended OKAY where the run expected ERROR
     - The fabric ends a read OKAY with the old value when the core's acknowledge came in
       before the reset. Whether it did depends on the phase of the two clocks at the reset, so
       the run must accept both outcomes and check the value of an OKAY. A testbench fix.
   * - mutants
     - 24 of 30 caught over all modules (at least 26), 17 of 20 in control logic
     - Survivors in the skid buffer (a second entry loaded while the event port is idle), in
       window entries above the eighth, in a digest bit of the hash and in the wheel's pop
       queue. They need tests that drive the event bus while it is idle, fill the window deeper
       and reach the pop queue's fields.
   * - record
     - no ``runs/signoff.csv``
     - Written by the recorded run.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, SS (ps)
     - +138.5
     - +113.6
   * - Hold slack, FF (ps)
     - +7.1
     - +5.8
   * - Placed cells
     - 27,424
     - 31,859
   * - Cell area (um2)
     - 4,190
     - 4,702
   * - Utilisation (%)
     - 55.3
     - 55.4
   * - DRC markers beyond a stock block's
     - 403
     - 0
   * - Static IR drop (%)
     - 0.60
     - 0.65
   * - Least event rate of the line-rate runs (M/s)
     - 667
     - 717

The clock tree report of our own (``make clock-report`` with the extracted parasitics) gave
for ``clk`` at SS a latency of 327 to 350 ps at the registers (23 ps of skew) and 289 to 313
ps at the SRAMs, and 16 ps of skew among the 408 registers on port paths. The approved-list
proof found every one of the 31,859 logic cells on the list and no SLVT cell, and the scan
shift passed through all eight chains of the routed netlist (842 or 843 flops on ``clk``, 205
on ``hclk``).

DRC ran on 100 of the die's 496 windows. Power and IR drop rest on the SRAM power estimates
and typical-only SRAM views, so they are estimates.
