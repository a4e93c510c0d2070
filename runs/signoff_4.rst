Clean rebuild after the issue-rule changes
==========================================

Run signoff-4 was ``make signoff`` in a fresh clone of commit d92b428, with ``build/`` linked
to an empty folder. It took the changed RTL (forced turn, walker and link queue, reset gate,
see ``rtl_freeze.rst``) through synthesis, layout to GDS, the whole sign-off and the project's
own checks.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 786 s
           fail pending/*: nothing fails under the pending row pdct:gatesim: remove the row
   FAIL  mutants      2 of 3 items passed, 1038 s
           fail pending/*: nothing fails under the pending row pdct:mutants: remove the row
   SIGNOFF FAIL pdct (not signed off): 27 passed; failed: mutants, gatesim
   ci: failed: scan-shift scan-shift-bad clock-report-bad

Every check of the sign-off command passed on its own terms. Gate-level simulation passed
on both netlists from every start it draws, and the mutants reached 26 of 30 over all modules
and 18 of 20 in control logic. Both failed only because their rows in ``signoff/pending``
were still there, and those rows are now removed.

Three own checks failed because ``make signoff`` never wrote the placed design's netlist and
DEF, which the scan shift and the failing case of the clock report read. The own checks now
start with that step, and the scan shift runs on the routed netlist. Rerun in the same clone,
the three passed (scan shift: 8 chains, 6,104 flops, 128 bits through each).

.. list-table:: Figures against signoff-3
   :header-rows: 1

   * - Figure
     - signoff-3 (RTL 0c03566)
     - signoff-4 (RTL 6fe0181)
   * - Cells at synthesis, placed
     - 26,606, 31,859
     - 26,686, 31,731
   * - Setup slack, SS (ps)
     - +113.6
     - +130.0
   * - Hold slack, FF (ps)
     - +5.8
     - +8.9
   * - Clock skew, port-register skew (ps)
     - 21.8, 11.3
     - 19.4, 7.4
   * - IR drop (VSS)
     - 0.65%
     - 0.65%
   * - Workload event rate
     - 766 M/s
     - 769 M/s
   * - Mutants, all modules and control
     - 25 of 30, 17 of 20
     - 26 of 30, 18 of 20

The survivors are #3 (a slot entry's read turned into a write of zeros, which the SRAM models
cannot tell apart because a write returns the stored word and the row is written empty the
next cycle anyway), #20 (a digest bit inverted on both sides of its compare), #28 (the skid
buffer's second entry loaded on every accept, visible only with ``scan_en`` high), #30 (a
reset value of the pop queue, which is never read before it is written), and in control
logic #90 and #94, which only move a commit or a tag drain by about one cycle, which no
specified bound catches.
