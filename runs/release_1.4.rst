Release 1.4
===========

Release 1.4 is commit fccc28c with its records. It adds the compact derivative ``pdctc``
(*Compact derivative* record): the release 1.2 sources at 850 MHz, laid out anew in
140.238 × 269.730 µm (37,826.4 µm²). The RTL, the testbench, the constraints and the four earlier
layouts do not change. On a fresh clone with ``build/`` linked to an empty folder,
``make signoff`` rebuilt all five layouts, ran the whole sign-off of each
configuration with ``--record``, one after the other, and the own checks of each layout. On the
same build ``signoff run signoff/pdctc.toml --release -j 8`` ran next. Together they are run
release-1.4.

.. code-block:: text

   make signoff (243 min 41 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdctc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.1 layout)
   ci: 15 passed, 0 failed              (own checks on the 1.2 layout, latency checks included)
   ci: 17 passed, 0 failed              (own checks on the grade's layout, spare cells included)
   ci: 15 passed, 0 failed              (own checks on the derivative's layout)
   ci: 2 passed, 0 failed               (parts-check, parts-check-bad)

``make signoff`` took twice as long as in release 1.3.1 (121 min). It signs off five
configurations instead of four, and for its first 11 minutes the layouts of release 1.3.1 were
rebuilt beside it at low priority for the comparison below. The rest of the difference was not
traced.

``--record`` wrote no figure that differs from ``signoff.csv`` as committed: the derivative's
figures, first recorded on the development build at commit 00087e1, are those of this run.

The earlier layouts are unchanged
---------------------------------

The layouts of release 1.3.1 (commit f9e28b6) were rebuilt from a clean clone, and their final
DEFs and synthesized netlists compared with this run's. All eight are byte-identical:

.. code-block:: text

   SHA-256 of the files of run release-1.4, each equal to release 1.3.1's
   3cef1d00f29ef656b31223ec23de7e3a470aa81aaa1a903679bf023706f31b6a  pdct       final DEF
   68c1cbaaea41c3b01a0bf06ab33087496f30465475614ee054ff5c3f795b2bd0  pdct-eco   final DEF
   acf9c6882d1b71d95474d57230345e176c3cdbc747295b39e154c89cad157d8a  pdct-eco2  final DEF
   43b9ed2572c3413540ee0d851c4f15da1bd48210fd03bf624cbe046515e2af6d  pdct1g     final DEF
   db6fd0026714667ece45d12a2a8297416d6faf49441323ca48a43431e312e3c4  pdct       synthesized netlist
   d098e503bf116361f61fcaeb88534eaaf9a497b242a6d3a12751fe68f158ecea  pdct-eco   synthesized netlist
   08cc8bbbbdb350735561464a431f162b6a836702dbd2e0a0f4ba838bfd466b53  pdct-eco2  synthesized netlist
   c92ebe17a815c257426edc08235b5b1662a9a8a9a785a48b480347928561169b  pdct1g     synthesized netlist
   c2849563000caf9a87aac56394f45be52a6d4785365702366dc4c5bd481ec2e4  pdctc      final DEF (new)

The derivative's synthesized netlist is byte-identical to that of ``pdct-eco2``, as in its
development run. Later releases can compare against these sums without rebuilding 1.4.

The release check
-----------------

.. code-block:: text

   signoff run signoff/pdctc.toml --release -j 8 (33 min 20 s, beside two DRC draws)
   PASS  gatesim      24 of 24 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1990 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS pdctc: 30 passed; not applicable: antenna, rebuilt, levels, faults

``release-1.4_excerpt.txt`` holds the verdicts, the own checks and the release run's verdict lines.

Rebuild after the CI change
---------------------------

Commit bae641d changes CI and the way the source stamps are written, which ``make signoff`` also
uses. A fresh clone of bae641d with ``build/`` linked to an empty folder ran ``make signoff``
again (run release-1.4-rebuild, 124 min, beside no other run):

.. code-block:: text

   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdctc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 13, 13, 15, 17 and 15 passed, 0 failed (own checks of the five layouts)
   ci: 2 passed, 0 failed               (parts-check, parts-check-bad)

Its five final DEFs and five synthesized netlists carry the SHA-256 sums above, and ``--record``
left ``signoff.csv`` unchanged.

Sampled DRC draws
-----------------

Each draw is ``signoff run CONFIG --only drc [--seed N] -j 4``, each with its own ``--out``. All
fifteen draws below, the default draws included, were run again on 2026-12-22 on a clean clone of
the release commit, whose rebuilt final DEFs carry the SHA-256 sums above (run release-1.4-drc).
The three runs of each layout ran side by side at low priority beside CI; a draw took 8 to 10
minutes on ``pdctc`` and 12 to 13 minutes on the other two. Seeds 2 and 3 of ``pdct-eco2`` and
``pdctc`` had passed before on the release build; their second run gave the same verdicts and
the same windows.

.. list-table:: DRC draws of the three layouts that ship (run release-1.4-drc)
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Layout
     - default
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - ``pdct-eco2`` (100 of 496 windows)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``pdct1g`` (100 of 496 windows)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``pdctc`` (81 of 405 windows)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

Each verdict line reads ``PASS  drc  3 of 3 items passed``. Each report also notes 41,000 to
43,000 markers (34,000 on ``pdctc``) in 11 to 15 rules that stock blocks break too, which the
command does not judge.

``release-1.4-drc_excerpt.txt`` holds each draw's verdict lines and the window counts.

The reports do not name their windows; they say only how many windows the deck ran on.
``scripts/drc_windows.py`` places each window from the clips a draw leaves, and tells all the
windows of every draw apart. The five draws covered:

.. list-table:: Distinct windows of the five draws (run release-1.4-drc)
   :header-rows: 1
   :widths: 16 16 44

   * - Layout
     - windows covered
     - new windows per draw (default, seeds 2 to 5)
   * - ``pdct-eco2``
     - 206 of 496
     - 100, 46, 21, 21, 18
   * - ``pdct1g``
     - 209 of 496
     - 100, 42, 21, 27, 19
   * - ``pdctc``
     - 186 of 405
     - 81, 47, 31, 19, 8

Five independent draws of 100 windows among 496, each window equally likely, would cover about
334 windows, and of 81 among 405 about 272. The draws overlap far more than that, so the command
does not draw windows uniformly; the reports do not say how it weighs them. More than half of
each die's windows have not been checked by any draw.

Figures of the derivative against the 850 MHz part
--------------------------------------------------

``release_1.4_figures.rst`` holds the table, generated by ``scripts/part_figures.py`` from the
release run's sign-off folders of ``pdct-eco2`` and ``pdctc``. The figures that moved by more
than a few percent, and why:

- Die and core area fall 22%, and routed utilization rises from 55.4% to 71.8%: the outline
  drops the empty rows above the macro columns and narrows the channels (*Compact derivative*).
- Cells placed rise 2.9% with the same synthesized netlist: the derivative carries about 1%
  spare cells with their ties, which the 850 MHz layout does not, and more hold buffers.
- Wire on M4 falls 15% and on M7 rises 11%: the narrower die shortens the east-west runs, and
  more north-south wiring passes over the taller macro columns on M7.
- ``clk`` setup gains 52 ps: the 850 MHz part's worst path comes from the release 1.2 netlist
  change made on the routed layout, where the derivative placed the 1.2 netlist from the start.
- ``hclk`` and AHB-Lite input setup gain 90 ps, the fabric logic sitting next to its east pins;
  event-input hold gains 22 ps and expiry-output hold loses 12 ps with the new pin rows and tree.
- IR drop on VDD rises from 0.46% to 0.66% (limit 2.5%): the worst point moved to the dense logic
  column, fed by 12 VDD straps.
- Power, event rates and cells at synthesis do not move, since the logic is the same.

CI
--

The CI service ran ``.ci/run`` on commit 33438f4, which holds the release commit's Makefile and
CI, and passed in 3,722 s (62 min). Release 1.3.1's CI had taken 2,175 s there. The service keeps
no output of a passing run, so the time of each step there is not known.

On this machine, a clean clone of 33438f4 with ``build/`` linked to an empty folder and an empty
HOME passed ``.ci/run`` in 2,159 s (36 min), with the DRC draws above running at low priority
beside it. The derivative's six steps took 141 s in their own chain beside the 26 others, so on
this machine they did not lengthen CI, which took about 39 minutes at release 1.3.1. Almost all
of the time went to steps that ran one after another on 4 to 8 threads of the 15 cores: the
sign-off command's function checks (682 s), the RTL bench cases (379 s), the two spoiled
stimulus runs (280 s), the latency check and its two spoiled runs (491 s) and the spoiled
scan-clock run (133 s).

Commit bae641d therefore runs CI's steps in four chains side by side, after the sources of every
release are made once: the sign-off command's function checks and then the derivative's steps;
the RTL bench runs, which share one build of the release 1.2 bench; and the latency checks and
then the 850 MHz flow through placement with its checks. Each chain works in folders of its own;
the one file they share, the stamp of each release's sources, is now written under a name of its
own process and renamed, so that no chain can read half of it. A clean clone of bae641d with an
empty HOME passed ``.ci/run`` in 856 s (14 min 16 s), again beside DRC draws at low priority:

.. code-block:: text

   chain      steps   passed   time
   signoff        4        4   689 s, then compact (6 steps, 133 s)
   bench          7        7   833 s
   flow          15       15   632 s
   .ci/run                     856 s, rc 0

The longest chain is now the bench chain's 833 s, under the requirements' aim of 20 minutes on
this machine. With a missing step named in one chain and trivial steps in the others, ``make ci``
printed that chain's failure and ended with status 2, as it must. The service's time for the
four chains is not yet known.
