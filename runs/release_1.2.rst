Release 1.2
===========

Release 1.2 is commit c397ed2 with its records. We cloned it afresh with ``build/`` linked to an
empty folder and ran ``make signoff``. It rebuilt the cell list, the 1.0 synthesis and layout
to GDS, the sources of 1.1 and 1.2 patched in turn, their synthesis, and the ECO of 1.1 on the
1.0 layout and of 1.2 on the 1.1 layout. It then ran the whole sign-off of
``signoff/pdct.toml``, ``signoff/pdct_eco.toml`` and ``signoff/pdct_eco2.toml``, one after the
other and each with ``--record``, the project's own checks on the three layouts, views and
spoiled inputs included, and the latency check with the issue register observed. On the same
build we then ran ``signoff run signoff/pdct_eco2.toml --release -j 8``, which holds the
release bars and allows no open item. It started while the own checks of 1.1 and 1.2 were
still running, after the three sign-off runs had ended. Together they are run release-1.2.

.. code-block:: text

   make signoff (116 min 43 s)
   SIGNOFF PASS pdct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdct-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ci: 13 passed, 0 failed              (own checks on the 1.0 layout)
   ci: 13 passed, 0 failed              (own checks on the 1.1 layout)
   ci: 15 passed, 0 failed              (own checks on the 1.2 layout, latency checks included)

   signoff run signoff/pdct_eco2.toml --release -j 8 (23 min 27 s)
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS pdct-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``release-1.2_excerpt.txt`` holds the verdicts, the own checks and the check lines of the 1.2
configuration with their notes. ``signoff/pending`` was empty. The figures that ``--record``
wrote for ``pdct`` and ``pdct-eco`` equal those of releases 1.0 and 1.1, so their rows in
``signoff.csv`` did not change. The final DEFs of the three layouts are byte-identical to those
built in the development tree, so each layout rebuilds bit for bit from the committed scripts.

.. list-table:: Figures of release-1.2 against release-1.1
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - Cells at synthesis, placed
     - 26,697, 31,788
     - 26,575, 31,791
   * - Setup slack at SS, ``clk`` and ``hclk`` (ps)
     - +86.9, +500.3
     - +73.3, +500.3
   * - Hold slack at FF, ``clk`` and ``hclk`` (ps)
     - +7.5, +8.9
     - +7.5, +8.9
   * - Shift mode, setup at SS and hold at FF (ps)
     - +198.2, +7.5
     - +198.2, +7.5
   * - Clock skew, port-register skew (ps)
     - 18.2, 9.0
     - 18.2, 9.0
   * - IR drop VDD, VSS
     - 0.46%, 0.65%
     - 0.46%, 0.65%
   * - Power at TT, of which SRAMs (mW)
     - 90.8, 83.4
     - 90.8, 83.4
   * - Event rate: workload, create burst, expiry burst, races
     - 767, 717, 753, 794 M/s
     - 767, 717, 753, 794 M/s
   * - Link events while slots pass fast
     - 314 M/s
     - 314 M/s
   * - Owed check with its tag group read in every cycle, expiry after the owed point
     - 232 cycles (bound 47, fails)
     - 7 cycles
   * - Lines and branches covered
     - 99.63%, 96.77%
     - 99.63%, 96.77%
   * - Mutants, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - DRC violations, stock markers not judged
     - 0, 42,824
     - 0, 42,824

The 1.1 column of the owed check is the 1.2 testbench on the 1.1 RTL (*Owed-turn phase on 1.1
and 1.2*). The worst setup path of ``clk`` now runs through the new cell ``eco_yield_keep`` into
the tag buffer (*Release 1.2 ECO*). Every other timing, power and IR figure is that of 1.1.

Testbench of release 1.2
------------------------

The testbench of 1.2 adds the owed-turn phase and the last-tag-credit phase to
``+test=expiry_burst``, a check of every forced turn against the owed bound in every run, and
two floors on the linking rate in ``+test=timers``. Every run passed on the 1.2 RTL in the
sign-off command's bench (16 of 16 items) and in its gate-level runs on both netlists (24 of
24 items).

.. list-table:: New figures of the testbench on the 1.2 RTL
   :header-rows: 1

   * - Figure
     - Value
   * - ``owed_check_cycles`` (expiry burst)
     - 7, bound 47
   * - ``last_tag_credit_longest_gap`` (expiry burst, three rounds)
     - 2 cycles, exactly as required
   * - ``forced_turns_bounded``, ``forced_turns_waited``, longest (expiry burst)
     - 437, 1, 12 cycles
   * - ``forced_turn_longest_cycles`` (timers, with slot steps in the wait)
     - 139, within its bound
   * - ``fast_slot_link_event_rate_mps`` against the two floors (timers)
     - 314 M/s, floors 108 (stated steps) and 301 (commit steps)

Mutants #90 and #94, the survivors of 1.1 in the control logic, now fail. We also built each by
hand at RTL and ran the testbench on it:

.. code-block:: text

   #94, +test=expiry_burst
   BENCH FAIL 30159.7 ns cycle 25646: expiry burst: SEND of key b0c96180e8ebec7 accepted at cycle 25539 had its result 3 cycles after the event before it, at cycle 25548, not 2: it lost a cycle beyond its bank conflict while the check of context 1360 waited beside it at the last tag credit of group 1
   #90, +test=timers
   BENCH FAIL 76070.7 ns cycle 64686: timers: linking events at 263.4 M/s while slots passed fast, below 292.8 M/s from the commit steps of 993 links and 981 slot steps (accepts from cycle 60762 to 64633)

#90 is caught only by the tighter floor, which counts each link at its commit step and half a
cycle for each slot step. The half cycle is what 1.2 showed in that run, not a stated worst
case, and the margins are about 4% on either side (314 against 301 on 1.2, 263 against 293 on
#90). The floor that the stated link steps give holds for every legal pipeline, but at 108 M/s
it is far below both. The other survivors (#3, #20, #28, #30) are those of release 1.0, for the
reasons in ``signoff_4.rst``.

Latency with the issue register observed
----------------------------------------

``make latency-check`` builds the 1.2 testbench with a probe bound into the pipeline, which
records every timer check and reap at the issue register and every edge at which a forced turn
holds the event. An event's bound then allows only for the internal operations that did take
the pipeline ahead of it. No event is left out, and every event met its bound.

.. list-table:: Share of events bounded at exactly 11 cycles, ports alone and observed
   :header-rows: 1

   * - Run
     - Events
     - Ports alone
     - Observed
     - Longest (cycles)
   * - workload
     - 37,100
     - 1.4%
     - 19.0%
     - 17
   * - create_burst
     - 1,800
     - 0.3%
     - 0.7%
     - 12
   * - expiry_burst
     - 17,300
     - 3.1%
     - 17.7%
     - 18
   * - timers
     - 2,337
     - 8.3%
     - 9.0%
     - 20
   * - buckets
     - 1,969
     - 25.3%
     - 30.1%
     - 19
   * - races
     - 6,491
     - 0.1%
     - 14.8%
     - 20
   * - reaper
     - 1,470
     - 0.0%
     - 11.2%
     - 10
   * - registers
     - 45
     - 13.3%
     - 26.7%
     - 19
   * - core_reset
     - 5,805
     - 11.0%
     - 38.3%
     - 19
   * - fabric_reset
     - 3,006
     - 7.1%
     - 55.9%
     - 13
   * - random, seed 1
     - 6,000
     - 0.0%
     - 25.9%
     - 24
   * - random, seed 2
     - 6,000
     - 0.0%
     - 30.3%
     - 25

The check failed on both spoiled RTL copies, one that holds an event five cycles behind a check of its
bucket and one that keeps an event five cycles after a forced turn's credit hold.

The trace behind the check's first failures showed two things. The testbench's link estimate
dropped links older than its holder list and restarted the chain as if the queue had been
empty, which the observed bench now carries over. And in ``+test=timers`` one event issued an
edge after the link-credit rule allowed, because a link that enters the queue is counted twice
for one edge. The interface now states that case (design review R6-12). The testbench keeps
the tighter rule, and the event met its bound with the four edges between its issue and its
bound.

Weaknesses of the checks, listed in full:

* The check of every forced turn takes the owed point at its latest, since the ports do not
  show a check in the offer register. A check that issues before that point counts as within
  the bound (436 of the 437 in the expiry burst). Checks without an expiry word each get a
  whole owed wait, so where relinks are common the chain of checks never closes. Nothing is
  judged while the reaper may run, while the expiry port was held, or for reap checks.
* The port-only latency bound grants the owed wait to every event that may link, and every
  SEND of a group with a node in a walk, while a wheel may be behind, because it cannot tell
  whether a credit is really kept. Its link estimate still drops links older than its holder
  list, which the allowances hide.
* The observed bound keeps four edges between an event's latest issue and its bound, so a
  fault that delays an event by up to four edges after a credit hold passes. The reason for a
  forced hold is taken from the RTL, and the tag half of the kept-credit rule was never seen
  to bind.
* The testbench takes a tag write as possibly pending for 64 cycles after it entered the
  buffer. A stream of one tag group at one event per cycle can keep it longer, and an event of
  the write's bucket behind such a stream would then get a bound that is too tight. No run
  has such an event.

Hand-off views
--------------

``make`` now builds the views of 1.2 from its ECO layout into ``build/views``, and
``make views-1.1`` and ``make views-1.0`` those of the earlier releases. Against 1.1, the LEF
abstract, both hand-off SDCs and the scan chain list are byte-identical. The Liberty models
differ in the cell area (25,258.818 against 25,258.322 µm²), in the minimum period at SS
(1,116.6 against 1,098.6 ps) and in the arcs of ``exp_ready`` and ``exp_valid`` (at most 0.73
ps at SS and 0.25 ps at FF). The comparison of the models with flat timing wrote the same file
for the three releases. The netlists hold the three new cells, and the GDS and SPEF are written
anew. Each view was read back, and each check failed on its spoiled input, as for 1.0 and 1.1.

Not run in this release: ``make bench-seeds`` (the 1.0 sweep of 20 random starts) and
``make model`` as part of the release build. The model runs passed separately on the same
rules (39 minutes, recorded in *Protocol models*). CI (``.ci/run`` with an empty ``HOME``, on
a clean clone of c397ed2) passed its 18 steps in 18 min 28 s.
