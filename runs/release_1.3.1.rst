Release 1.3.1
=============

Release 1.3.1 is commit f9e28b6 with its records. It changes the testbench only, so that its
verdict depends on the design alone, and signs off the 1 GHz grade (*Run record of the
start-independent testbench*). The RTL, constraints, flow scripts and layouts are those of
release 1.3. We cloned the repository afresh with ``build/`` linked to an empty folder and ran
``make signoff``, which rebuilt the four layouts, ran the whole sign-off of each configuration
with ``--record``, one after the other, and the own checks of each layout. On the same build we
then ran ``signoff run signoff/pdct1g.toml --release -j 8`` and ``signoff run
signoff/pdct_eco2.toml --release -j 8``. Together they are run release-1.3.1.

.. code-block:: text

   make signoff (120 min 43 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 15 passed, 0 failed              (own checks on the grade's layout, latency checks at 1.000 ns)
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.1 layout)
   ci: 15 passed, 0 failed              (own checks on the 1.2 layout, latency checks included)
   ci: 2 passed, 0 failed               (parts-check, parts-check-bad)

.. code-block:: text

   signoff run signoff/pdct1g.toml --release -j 8 (20 min 16 s)
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS pdct1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/pdct_eco2.toml --release -j 8 (21 min 22 s)
   PASS  gatesim      24 of 24 items passed, 1099 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS pdct-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade is signed off at 1.000 ns: every gate-level run passes on both netlists from the three
random starts and all ones, and the release bars, which allow no open item, pass with the record
included. The 850 MHz part's release check passes too. ``signoff/pending`` is empty.
``release-1.3.1_excerpt.txt`` holds the verdicts, the own checks and the check lines of both
release runs with their notes. The grade's own checks ran beside the sign-off runs, and the
``--release`` runs one after the other on the same build once ``make signoff`` had written its
records, so ``make signoff`` took longer than in release 1.3 (97 min).

The final DEFs of all four layouts, and the four synthesized netlists, are byte-identical to
those of the release 1.3 build, since neither the design nor the flow changed. The GDS files
differ only in their structure dates. The timing, area, IR drop and power of every configuration
are therefore those of release 1.3, and the run reproduced them: setup +86.9, +86.9, +73.3 and
+68.0 ps and hold +7.5, +7.5, +7.5 and +5.4 ps for ``pdct``, ``pdct-eco``, ``pdct-eco2`` and
``pdct1g``.

Figures that moved
------------------

Only the figures of the testbench's runs moved, because its new generator draws another
stimulus stream: other keys, PSNs, gaps and stalls in every run. ``--record`` wrote them into
``signoff.csv``.

.. list-table:: Testbench figures, release-1.3 and release-1.3.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 850 MHz part (``pdct-eco2``)
     - 1 GHz grade
   * - Event rate: create burst, expiry burst, workload, races (M/s)
     - 717, 753, 767, 794 to 725, 752, 766, 792
     - 837, 886, 906, 938 to 853, 884, 900, 931
   * - Linking events while slots pass fast (M/s)
     - 314 to 319
     - 405 to 376
   * - Floor from the stated link steps in that phase (M/s)
     - 108 to 109
     - 134 to 129
   * - Power at TT on the workload (mW)
     - 90.78 to 90.77
     - 107.51 to 107.52
   * - Forced turns bounded in the workload run
     - 2 to 0
     - 0 to 0
   * - Workload events bounded at exactly 11 cycles, issue register observed
     - not recorded
     - 18.4% to 19.1%
   * - Lines and branches covered
     - 99.63%, 96.77%, unchanged
     - 99.63%, 96.77%, unchanged
   * - Mutants, all modules and control
     - 26 of 30, 20 of 20, unchanged
     - 26 of 30, 20 of 20, unchanged

The 1.0 and 1.1 configurations moved the same way in their runs (766 M/s on the workload, 792 on
the races, 90.77 mW). Their testbenches have no link-step phase, so their control mutants are
19 of 20 (#90 surviving) and 18 of 20 (#90 and #94), against 18 of 20 for both in their own
releases. The fast-slot rate of those two benches fell from 338 and 314 to 288 M/s with their new
streams; we did not trace which part of the stream moved it. The forced-turn figure of the 850 MHz workload
fell to 0 because no forced turn came up in its new stream; the directed phases of
``+test=expiry_burst`` still judge them.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of 0f84cdc, which adds the first records
to f9e28b6, passed all 26 steps in 39 min, among them the named start cases, the stimulus digest
and its spoiled copies, the check table and the scan-clock run with its mutant. The later commits
change only records, documents and the README.
