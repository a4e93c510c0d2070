Release 1.5
===========

Release 1.5 is commit e7137f3 with its records. It mends STATUS.config_pending on the three parts
by an ECO on each routed database (*Release 1.5 ECO* record), and corrects the interface
specification, the specification and the integration notes where they did not describe the
design. On a fresh clone with ``build/`` linked to an empty folder, ``make signoff
SIGNOFF_CORES=12`` rebuilt all eight layouts and ECOs and then ran the whole sign-off of each
configuration with ``--record``, the three of release 1.5 first, and the own checks of each
layout. All eight sign-off runs passed. The run was stopped at the end of the session during the own
checks of the 1.1 layout, since the whole run took about four hours on this machine with other
work beside it. The parts check, which ``make signoff`` runs last, was run by hand on the
same build. That is run release-1.5.

.. code-block:: text

   make signoff SIGNOFF_CORES=12 (started 07:49, stopped at 11:41)
   SIGNOFF PASS pdct-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdctc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdctc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 16 passed, 0 failed              (own checks on the 850 MHz part's 1.5 layout, latency checks included)
   ci: 16 passed, 2 failed              (own checks on the grade's 1.5 layout: views, views-check-bad)
   ci: 16 passed, 0 failed              (own checks on the derivative's 1.5 layout)
   ci: 17 passed, 0 failed              (own checks on the grade's 1.3 layout)
   ci: 15 passed, 0 failed              (own checks on the derivative's 1.4 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 2 passed, 0 failed               (parts-check, parts-check-bad, by hand)

The layouts and ECOs took 9 minutes, and each whole sign-off run about 27 minutes beside the
own checks and a CI run at the lowest priority. ``runs/release-1.5_excerpt.txt`` holds the
verdicts and the own checks' lines.

The three release 1.5 configurations
------------------------------------

Their figures equal those of the early runs in the *Release 1.5 ECO* record, and their final
DEFs equal those of the development build byte for byte:

.. code-block:: text

   SHA-256 of the release 1.5 final DEFs and synthesized netlists (run release-1.5)
   9b27afdf08ab1d4de13b05dc3cb8f7d804c1450d1d7fedb52b121c33c8d7d7ab  pdct-eco3   final DEF
   8afe1b97078f8e938457e325310341a1964be4d94434371350e6c89ad93488f9  pdct1g-eco  final DEF
   88bd5709c3cdc44f15b6e99fbec56075fd372ac5ac6f7b52ef31ffff5e47daee  pdctc-eco   final DEF
   57cad9ff6e06cddaca09aba86c4c07373bfaaa3ce967db3231a975e73eb6f06f  pdct-eco3, pdctc-eco  synthesized netlist
   2631cf80e6eb33c3a39e09286ca0d25da0b0cebd692c90c190625cd26373357a  pdct1g-eco  synthesized netlist

``--record`` added the rows of ``pdct-eco3``, ``pdct1g-eco`` and ``pdctc-eco`` to
``signoff.csv``. Each configuration's bench, gatesim (24 of 24), coverage and mutant checks ran
on the release 1.5 RTL and testbench. The workload's event rates are those of release 1.4 (766
and 900 M/s), since the testbench patch changes only the register run.

The own checks of the derivative's ECO all pass (16 of 16, the spare-cell check with
``spare_g12_c5`` wired in and its two spoiled cases included). Those of the grade's ECO pass but
two: ``views`` fails in the hand-off SDC check at SS by 0.28 ps over its 2 ps bar, as in the
*Release 1.5 ECO* record, and ``views-check-bad`` did not run, since it needs the views.

The own checks of the 850 MHz part's ECO all pass (16 of 16, the latency check and its spoiled
runs on the release 1.5 sources included). Its views, built from the same DEF on the
development build, equal those of release 1.2 built there in the LEF, the hand-off SDC of both
modes and the scan chains, byte for byte, and the grade's and the derivative's views equal those
of their earlier releases in the LEF and the chains (*Integration notes*, section Release 1.5). The parts check finds the
grade's release 1.5 RTL and LEF equal to the 850 MHz part's.

The earlier releases
--------------------

The five earlier final DEFs and synthesized netlists rebuilt by this run carry the SHA-256 sums
that run release-1.4 recorded (``release_1.4.rst``), so the layouts of releases 1.0 to 1.4 are
unchanged.

Their five sign-off runs pass again, with ``--record`` changing none of their rows. The own
checks of the grade's release 1.3 layout, the derivative's release 1.4 layout and the 1.0 layout
pass (17 of 17, 15 of 15 and 13 of 13). The own checks of the 1.1 and 1.2 layouts, which
``make signoff`` runs last, did not finish before the run was stopped; those layouts are the ones
that run release-1.4 checked, byte for byte.

Testbench from random starts
----------------------------

``make bench-seeds BENCH_SEED_DESIGNS=build/eco-1.5/design.json`` on the development build
passed every run of the release 1.5 testbench on the release 1.5 RTL from 20 random start states
and seeds, at both clocks:

.. code-block:: text

   bench-seeds: build/eco-1.5/design.json at 1.176 ns: 240 passed, 0 failed
   bench-seeds: build/eco-1.5/design.json at 1.000 ns: 240 passed, 0 failed

CI
--

``.ci/run`` on a clean clone of e7137f3 with an empty HOME passed all 35 steps, at the lowest
priority beside run release-1.5 on 12 cores (run ci-1.5):

.. code-block:: text

   .ci/run: exit 0 after 2890 s
   signoff chain   7 passed   ci-signoff-eco3 1234 s (coverage and mutants on release 1.5),
                              ci-signoff 240 s, ci-signoff-eco 336 s, ci-signoff-eco2 359 s,
                              ci-signoff-grade 225 s, ci-signoff-grade-eco 230 s,
                              ci-signoff-compact-eco 11 s
   compact chain   6 passed   207 s, after the signoff chain
   bench chain     7 passed   bench-cases 1401 s, stimulus-check 381 s, stimulus-check-bad 619 s,
                              scan-clocks-check-bad 233 s
   flow chain     15 passed   latency-check 489 s, latency-check-bad 1049 s, layout-place 168 s,
                              early 148 s

The times follow the load, not the steps, so they do not measure CI against its 20-minute aim.
The function step ``ci-signoff-eco3`` alone took 757 s on the development build beside lighter
runs (run ci-eco3-1.5). An earlier attempt failed at that step only because a stopped run of the
same clone still held its output folder.

Not run
-------

The sign-off command's ``--release`` check was not run on the release 1.5 configurations, and
the DRC deck ran only the default draw of windows on each release 1.5 layout.
