Signed off from a clean checkout
================================

Run signoff-5 was ``make signoff`` in a fresh clone of commit d30fd83, with ``build/`` linked
to an empty folder. The RTL is that of commit cf9a3e1, the frozen RTL with the changes listed
in ``rtl_freeze.rst``. The run rebuilt synthesis and the layout to GDS, ran the whole sign-off
with its figures recorded in ``signoff.csv``, and then the project's own checks.

.. code-block:: text

   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ci: 12 passed, 0 failed

``signoff-5_excerpt.txt`` holds the check lines of the report with their notes.

.. list-table:: Figures against signoff-4
   :header-rows: 1

   * - Figure
     - signoff-4 (RTL 6fe0181)
     - signoff-5 (RTL cf9a3e1)
   * - Cells at synthesis, placed
     - 26,686, 31,731
     - 26,639, 31,785
   * - Setup slack clk, SS (ps)
     - +130.0
     - +86.9
   * - Hold slack, FF (ps)
     - +8.9
     - +7.5
   * - Setup and hold slack hclk (ps)
     - +574.8 SS, +8.9 FF
     - +500.3 SS, +8.9 FF
   * - Clock skew, port-register skew (ps)
     - 19.4, 7.4
     - 18.2, 9.0
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
     - 0.46%, 0.65%
   * - Event rate: workload, create burst, expiry burst
     - 769, 717, 753 M/s
     - 767, 717, 753 M/s
   * - Lines and branches covered
     - 99.63%, 96.76%
     - 99.63%, 96.77%
   * - Mutants, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The setup slack of ``clk`` fell by 43 ps between the two layouts. The worst path is the PSN
window update in UP1, from the context record in CD to the advanced map
(``u_pipe.cd_record[63]`` to ``u_pipe.u_update.u1_advanced_map[0]``, +86.9 ps at SS). No RTL
change touched that path, so we put the difference down to placement and repair, which move
with any change of the netlist. It meets 850 MHz with the derates and uncertainties unchanged,
and the hold margin of the flow was not lowered. DRC ran on the command's sample of 100 of the die's 496 windows, and
42,824 markers lie in the eleven rules that stock blocks break as well, which the command
does not judge. The SRAMs are black boxes for DRC and LVS, and their timing views are
typical only, so paths through them are estimates with the extra derate on the macros.

The testbench passed all twelve runs on the RTL and on both netlists from every start that
the command draws. The survivors of the mutant draw are those of ``signoff_4.rst``.
