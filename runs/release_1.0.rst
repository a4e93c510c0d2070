Release 1.0
===========

Release 1.0 is commit 8fafa39. We cloned it afresh with ``build/`` linked to an empty folder
and ran ``make signoff``, which rebuilt the cell list, synthesis and the layout to GDS, ran the
whole sign-off with ``--record``, and then the project's own checks, the hand-off views and
their spoiled inputs included. On the same build we then ran
``signoff run signoff/pdct.toml --release -j 8``, which holds the release bars and allows no
open item. Together they are run release-1.0.

.. code-block:: text

   make signoff (26 min 46 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ci: 13 passed, 0 failed

   signoff run signoff/pdct.toml --release -j 8 (18 min 30 s)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS pdct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-1.0_excerpt.txt`` holds the verdicts, the own checks and the check lines of the
release run with their notes. ``signoff/pending`` was empty, and the figures that
``--record`` wrote to ``signoff.csv`` were those already committed.

.. list-table:: Figures of release-1.0
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, placed
     - 26,639, 31,785
   * - Setup slack at SS, ``clk`` and ``hclk`` (ps)
     - +86.9, +500.3
   * - Hold slack at FF, ``clk`` and ``hclk`` (ps)
     - +7.5, +8.9
   * - Shift mode, setup at SS and hold at FF (ps)
     - +198.2, +7.5
   * - Clock skew, port-register skew (ps)
     - 18.2, 9.0
   * - Mean clock arrival ``clk`` SS and FF, ``hclk`` SS and FF (ps)
     - 325.5, 191.0, 145.3, 79.5
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
   * - Power at TT, of which SRAMs (mW)
     - 90.8, 83.4
   * - Event rate: workload, create burst, expiry burst
     - 767, 717, 753 M/s
   * - Lines and branches covered
     - 99.63%, 96.77%
   * - Mutants, all modules and control
     - 26 of 30, 18 of 20
   * - DRC violations, stock markers not judged
     - 0, 42,824

Every figure equals that of signoff-5, made from the same RTL and flow on an earlier commit,
so the layout was rebuilt bit for bit from the committed scripts.

Hand-off views
--------------

``make signoff`` built the views into ``build/views`` and read each one back (own check
``views``). The abstract's 403 signal pins matched their GDS pin shapes, its 14 VDD and 14 VSS
M9 pins the GDS's straps and its 57 M8 obstructions the GDS's M8 grid. The hand-off SDCs
read back on the routed netlist within 0.66 ps of the project's constraints in both modes and
corners. The own check ``views-check-bad`` then gave the checks fourteen spoiled inputs, and each
failed as it must.

Plain ``make`` on a second clean clone (commit 3c81133, which changed only the records) built
every view and passed each check in 7 min 39 s. Its views equal those of the release build
byte for byte, except the GDS, whose structure dates differ while its layout compares equal.

The timing models were compared with flat timing of the routed netlist per port group. Once
the budget reference is taken out (the reference register's derated arrival, about 26 ps from
the ``clk`` mean at SS), every group agrees within 2 ps except the fabric inputs, where the
model is 9.5 ps worse at SS and 5.3 ps worse at FF, and ``rst_n``, whose latency-free bound
the model cannot carry. The integration notes give the table and the causes.

Not run or not covered
----------------------

``make bench-seeds`` and ``make model`` were not run again, since the RTL and the models did
not change after signoff-5. The model's two listed misses and the mutant survivors stand as in
the README. The DRC deck ran on 100 of the die's 496 windows, LVS traced connectivity only
(the kit has no LVS deck), and the SRAMs are black boxes with typical-only timing and estimated
power, so every figure that rests on them is an estimate.
