Release 1.3
===========

Release 1.3 is commit e54b67a with its records. It adds the 1 GHz grade and keeps the 850 MHz
part as release 1.2. We cloned the repository afresh with ``build/`` linked to an empty folder
and ran ``make signoff``. It rebuilt the cell list, the 1.0 synthesis and layout to GDS, the
patched sources of 1.1 and 1.2 with their synthesis and ECOs, and, beside them on 7 cores, the
grade's sources, its synthesis at 1.000 ns and its layout to GDS. It then ran the whole
sign-off of ``signoff/pdct.toml``, ``signoff/pdct_eco.toml``, ``signoff/pdct_eco2.toml`` and
``signoff/pdct1g.toml``, one after the other and each with ``--record``, with the grade's own
checks beside them, then the own checks of the three 850 MHz layouts and the drop-in check of
the two parts. On the same build we then ran ``signoff run signoff/pdct1g.toml --release -j 8``.
Together they are run release-1.3.

.. code-block:: text

   make signoff (97 min 5 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pdct1g (not signed off): 28 passed; open: gatesim; not applicable: antenna,
                rebuilt, levels, faults, record
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.1 layout)
   ci: 15 passed, 0 failed              (own checks on the 1.2 layout, latency checks included)
   ci: 15 passed, 0 failed              (own checks on the grade's layout, latency checks at 1.000 ns)
   ci: 2 passed, 0 failed               (parts-check, parts-check-bad)

.. code-block:: text

   signoff run signoff/pdct1g.toml --release -j 8 (15 min 52 s)
   FAIL  gatesim      22 of 24 items passed, 832 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF FAIL pdct1g (not signed off): 29 passed; failed: gatesim; not applicable: antenna,
                rebuilt, levels, faults

The release bars allow no open item, so the listed gatesim items fail the ``--release`` run of
the grade. Every other check passed, the record included.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of cbd3e2d, which adds records and
documents to e54b67a, passed all 19 steps, the grade's lock, design and bench checks included.

``release-1.3_excerpt.txt`` holds the verdicts, the own checks and the check lines of the
grade's configuration with their notes. The figures that ``--record`` wrote for all four
configurations equal the committed rows of ``signoff.csv``, so none changed. The final DEFs of
the 850 MHz layouts are byte-identical to those of the release 1.2 build, and the grade's to
the one built in the development tree, so each layout rebuilds bit for bit from the committed
scripts.

The one open item is the grade's gatesim of ``+test=timers`` from the starts seed3 and all
ones, on both netlists. It is a fault of the locked testbench (*Run record of the 1 GHz grade*,
Sign-off of the final layout), listed in ``signoff/pending``. The RTL, the testbench, and the
1.0, 1.1 and 1.2 flows are unchanged, and the grade's RTL is release 1.2's, so ``make model``
was not run again and the mutant draw and coverage of the grade are those of the same sources.

.. list-table:: Figures of release-1.3 (1 GHz grade) against release-1.2 (850 MHz part)
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - Core clock
     - 1.176 ns
     - 1.000 ns
   * - Cells at synthesis, placed
     - 26,575, 31,791
     - 26,288, 32,291
   * - Setup slack at SS, ``clk`` and ``hclk`` (ps)
     - +73.3, +500.3
     - +68.0, +502.9
   * - Hold slack at FF, ``clk`` and ``hclk`` (ps)
     - +7.5, +8.9
     - +5.4, +5.7
   * - Shift mode, setup at SS and hold at FF (ps)
     - +198.2, +7.5
     - +191.5, +5.4
   * - Clock skew, port-register skew (ps)
     - 18.2, 9.0
     - 27.5, 11.8
   * - SLVT share
     - 0%
     - 7.85%
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
     - 0.54%, 0.76%
   * - Power at TT, of which SRAMs (mW)
     - 90.8, 83.4
     - 107.5, 98.5
   * - Event rate: workload, create burst, expiry burst, races (M/s)
     - 767, 717, 753, 794
     - 906, 837, 886, 938
   * - Link events while slots pass fast (M/s)
     - 314
     - 405
   * - Lines and branches covered
     - 99.63%, 96.77%
     - 99.63%, 96.77%
   * - Mutants, all modules and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Spare cells
     - none
     - 320 in 20 groups
   * - gatesim items
     - 24 of 24
     - 22 of 24 (``+test=timers`` from two starts, open)
