Runs
====

One row per run that decided something. Setup is at SS and hold at FF, in ps, with OCV and
uncertainty. Area is standard-cell area without macros, taps and fill. A dash marks a figure
that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 9 7 8 10 8 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - f057d0a
     - synthesis, depth 16
     - +6 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 3,128
     - first_synthesis.rst
   * - synth-3
     - a25f6aa
     - synthesis, depth 24
     - +6 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 3,256
     - first_synthesis.rst
   * - place-1
     - c13fa60
     - detailed placement
     - +150.3
     - 0
     - -6.3
     - 32 edges by one track, all with free tracks
     - \-
     - 3,975
     - \-
   * - route-1
     - 962e977
     - GDS, partial sign-off
     - +124.7
     - 0
     - +10.0
     - 0
     - 0 (router)
     - 4,195
     - \-
   * - signoff-1
     - 1a54d26
     - GDS, whole sign-off
     - +138.5
     - 0
     - +7.1
     - 0
     - 403 (deck)
     - 4,190
     - first_pass.rst
   * - synth-4
     - 0c03566
     - synthesis at RTL freeze
     - +47 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 3,748
     - rtl_freeze.rst
   * - signoff-2
     - e5fc7fd
     - GDS, whole sign-off
     - +113.6
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 4,702
     - signoff_2.rst
   * - signoff-3
     - 5c22d77
     - GDS, whole sign-off, recorded
     - +113.6
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 4,702
     - signoff_3.rst
   * - signoff-4
     - d92b428
     - clean rebuild, whole sign-off
     - +130.0
     - 0
     - +8.9
     - 0
     - 0 (deck)
     - 4,687
     - signoff_4.rst
   * - signoff-5
     - d30fd83
     - clean rebuild, whole sign-off, recorded
     - +86.9
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,705
     - signoff_5.rst
   * - release-1.0
     - 8fafa39
     - clean rebuild, whole sign-off, views, release check
     - +86.9
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,705
     - release_1.0.rst
   * - eco-1
     - c889e13
     - ECO on the 1.0 layout (four cells), whole sign-off of the ECO configuration
     - +86.9
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,705
     - eco_1.1.rst
   * - release-1.1
     - 5568331
     - clean rebuild of 1.0 and the ECO, whole sign-off of both, views, release check
     - +86.9
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,705
     - release_1.1.rst
   * - eco-2
     - 9e85958
     - ECO on the 1.1 layout (three cells), whole sign-off of the 1.2 configuration
     - +73.3
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,706
     - eco_1.2.rst
   * - release-1.2
     - c397ed2
     - clean rebuild of 1.0, 1.1 and 1.2, whole sign-off of the three, views, release check
     - +73.3
     - 0
     - +7.5
     - 0
     - 0 (deck)
     - 4,706
     - release_1.2.rst
   * - plan-1g
     - 8766984
     - routed 1.2 database timed against the 1 GHz constraints (no layout)
     - −116.6
     - −43,292
     - +7.6
     - \-
     - \-
     - 4,706
     - grade_1g.rst
   * - grade-1
     - before 3eb8da2
     - 1 GHz layout to GDS on the 1.0 netlist by mistake, flow figures, sign-off stopped
     - +73.1
     - 0
     - +2.3
     - 0
     - \-
     - \-
     - grade_1g.rst
   * - grade-2
     - before 3eb8da2
     - as grade-1 with the spare flops clocked, flow figures
     - +85.6
     - 0
     - +3.9
     - 0
     - \-
     - \-
     - grade_1g.rst
   * - grade-3
     - 3eb8da2
     - 1 GHz grade to GDS on its own netlist, whole sign-off
     - +91.2
     - 0
     - +4.6
     - 0
     - 0 (deck)
     - 4,754
     - grade_1g.rst
   * - grade-4
     - 1e8838f
     - 1 GHz grade with the reviewed spare cells, whole sign-off with ``--record``
     - +68.0
     - 0
     - +5.4
     - 0
     - 0 (deck)
     - 4,787
     - grade_1g.rst
   * - release-1.3
     - e54b67a
     - clean rebuild of 1.0, 1.1, 1.2 and the grade, whole sign-off of the four, views, release check of the grade
     - +68.0
     - 0
     - +5.4
     - 0
     - 0 (deck)
     - 4,787
     - release_1.3.rst
   * - tb-1.3.1
     - 352b9f7
     - new testbench on the release 1.3 layouts: gatesim of the grade, mutants and coverage of 1.2, starts of every release
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - testbench_1.3.1.rst
   * - release-1.3.1
     - f9e28b6
     - clean rebuild of 1.0, 1.1, 1.2 and the grade, whole sign-off of the four, release checks of the grade and 1.2
     - +68.0
     - 0
     - +5.4
     - 0
     - 0 (deck)
     - 4,787
     - release_1.3.1.rst
   * - compact-1
     - 920781b
     - compact derivative to GDS in 140.238 x 269.730 um, whole sign-off with ``--record`` at 00087e1
     - +125.7
     - 0
     - +7.6
     - 1 (derated)
     - 0 (deck)
     - 4,793
     - compact.rst
   * - compact-2
     - before 920781b
     - as compact-1 with the update channel 1 um wider and the logic column 1 um narrower, to global route
     - +110.4 (GR)
     - \-
     - +10.7 (GR)
     - 10
     - \-
     - \-
     - compact.rst
   * - compact-3
     - before 920781b
     - as compact-1 with soft blockages across the update channel at the bank seams, to global route
     - +75.5 (GR)
     - \-
     - +10.9 (GR)
     - 6
     - \-
     - \-
     - compact.rst
   * - compact-4
     - before 920781b
     - as compact-1 with partial blockages at the bank seams, stopped in legalization
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - compact.rst
   * - release-1.4
     - fccc28c
     - clean rebuild of all five layouts, whole sign-off of the five, release check of the derivative
     - +125.7
     - 0
     - +7.6
     - 1 (derated)
     - 0 (deck)
     - 4,793
     - release_1.4.rst
   * - release-1.4-drc
     - fccc28c
     - drc check alone, default draw and seeds 2 to 5, on ``pdct-eco2``, ``pdct1g`` and ``pdctc``: all fifteen pass
     - \-
     - \-
     - \-
     - \-
     - 0 (deck)
     - \-
     - release_1.4.rst
   * - ci-1.4
     - 33438f4, bae641d
     - CI on clean clones with an empty HOME: 36 min in one chain beside the derivative's, 14 min in four chains
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.4.rst
   * - release-1.4-rebuild
     - bae641d
     - clean rebuild of all five layouts and their whole sign-off after the CI change: all five pass, DEFs and netlists as in release-1.4
     - +125.7
     - 0
     - +7.6
     - 1 (derated)
     - 0 (deck)
     - 4,793
     - release_1.4.rst
   * - eco-1.5-early
     - 0f3ac5d
     - the three release 1.5 ECOs and every sign-off check on each but the function and project checks (``try-pdct_eco3``, ``try-pdct1g_eco``, ``try-pdctc_eco``): every layout, logic and timing check passes
     - +73.3, +68.0, +124.2
     - 0
     - +7.5, +5.7, +7.6
     - \-
     - 0 (deck)
     - 4,706, 4,787, 4,793
     - eco_1.5.rst
   * - ci-eco3-1.5
     - 0f3ac5d
     - lock, design, bench, coverage and mutants on ``pdct-eco3``: bench 16 of 16, lines 99.63%, branches 96.77%, mutants 26 of 30 and 20 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco_1.5.rst
   * - views-1g-1.5
     - 0f3ac5d
     - the grade's release 1.5 views: the hand-off SDC check fails at SS by 0.28 ps over its 2 ps bar after the sign-off constraints' budget reference moved
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco_1.5.rst
   * - release-1.5
     - e7137f3
     - clean rebuild of all eight layouts and ECOs and their whole sign-off: all eight pass, the five earlier DEFs as in release-1.4; own checks pass but the grade's 1.5 views check
     - +73.3, +68.0, +124.2
     - 0
     - +7.5, +5.7, +7.6
     - \-
     - 0 (deck)
     - 4,706, 4,787, 4,793
     - release_1.5.rst
   * - ci-1.5
     - e7137f3
     - CI on a clean clone with an empty HOME, at the lowest priority beside release-1.5: all 35 steps pass in 48 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.5.rst
   * - ci-1.5-unloaded
     - b139efb
     - CI on a clean clone with an empty HOME, on an idle machine: all 35 steps pass in 2,008 s, the four chains set by one-core bench compiles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.5.1.rst
   * - views-1.5.1
     - ef03c3e
     - the views of all eight layouts with the hand-off SDC on the register nearest the constraints' own at each corner: every SDC check passes, the grade's 1.5 at 0.69 ps (2.28 before)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.5.1.rst
   * - ci-1.5.1
     - ef03c3e
     - CI in seven chains on a clean clone with an empty HOME, idle machine: all 35 steps pass in 743 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.5.1.rst
   * - release-1.5.1
     - ef03c3e
     - clean rebuild of all eight layouts, byte for byte as release-1.5, and the whole sign-off of six (pdct-eco3, pdct1g-eco, pdctc-eco, pdct, pdct-eco, pdct-eco2): all pass, every own check of the 1.5, grade 1.3 and derivative 1.4 layouts passes; stopped before pdct1g and pdctc
     - +73.3, +68.0, +124.2
     - 0
     - +7.5, +5.7, +7.6
     - \-
     - 0 (deck)
     - 4,706, 4,787, 4,793
     - release_1.5.1.rst
   * - ci-service-1.5.1
     - e79ed3a
     - CI on the CI service for the landing of release 1.5.1 and its records: passed in 878 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - README
   * - owed-lapse
     - a6d054f
     - ``make owed-lapse-probe`` on a clean clone, both clocks: with two LOOKUPs of the check's bucket to three SENDs that arm, an owed pop check's turn lapses 30 times and the check waits 98 cycles (interface: 28); the testbench's order gives 11
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - owed_lapse.rst
   * - ci-owed-docs
     - 2891519
     - CI on a clean clone with an empty HOME, idle machine, after the owed-turn and reaper document corrections and the probe target: all 35 steps pass in 479 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - owed-turn-1.6
     - b207170
     - release 1.6 testbench, ``+test=expiry_burst`` at both clocks: on the release 1.5 RTL the LLBLB phase fails the forced-turn bound (98 cycles after the owed point, bound 47), on the 1.6 RTL it passes (49 cycles after the step, bound 74; LB phase 34, was 40)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.6.rst
   * - eco-1.6-first
     - 87dcc4b
     - netlist change on the three routed release 1.5 databases, link counted once in every cycle: 8 cells, 20 nets; pdct-eco4 sign-off fails equiv (1554 registers) and rtl (762), bench and gatesim pass
     - +22.7, +33.9, +111.1 (GRT)
     - \-
     - \-
     - 0
     - \-
     - \-
     - release_1.6.rst
   * - eco-1.6-owed
     - be018ce
     - netlist change gated by the owed turn, on the three release 1.5 databases: the global route misses setup on the 850 MHz part and the grade, so detailed routing was not run there
     - -96.8, -20.8, +49.1 (GRT)
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1.6.rst
   * - owed-lapse-1.6
     - be018ce
     - probe of run owed-lapse with the release 1.6 RTL, both clocks, LB and LLBLB: no lapse, longest owed wait 5 cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - owed_lapse.rst
   * - release-1.6
     - b1ffbe8
     - new layouts of release 1.6 on all three parts, whole sign-off with --record from the working tree: SIGNOFF PASS on pdct-rel16, pdct1g-rel16 and pdctc-rel16 (29 each); own checks 15, 17 and 15 with the latency check on its listed failures; 480 of 480 bench runs from random starts
     - +92.8, +85.3, +88.2
     - 0
     - +10.3, +9.6, +8.6
     - 13, 2, 6 edges one track over derated capacity, free tracks
     - 0 (deck)
     - 4,744, 4,803, 4,792
     - release_1.6.rst
   * - ci-1.6
     - b01557c
     - CI on a clean clone with an empty HOME, idle machine: all 39 steps of the eleven chains pass in 576 s, coverage and mutants on release 1.6, the latency check on its listed failures, owed-turn-check-bad
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-1.6-clean
     - 5d6267f
     - clean clone: every layout the release 1.6 sign-offs need rebuilt in 483 s, the three release 1.6 DEFs and netlists byte for byte as release-1.6; whole sign-off of pdct-rel16, pdct1g-rel16 and pdctc-rel16 with the record compared: SIGNOFF PASS (30 each)
     - +92.8, +85.3, +88.2
     - 0
     - +10.3, +9.6, +8.6
     - \-
     - 0 (deck)
     - 4,744, 4,803, 4,792
     - release_1.6.rst
   * - ci-1.6-final
     - f2539bc
     - CI on a clean clone with an empty HOME, idle machine, after the records and the tools change: all 39 steps pass in 477 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
