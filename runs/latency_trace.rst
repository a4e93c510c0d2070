Latency trace: 13 cycles in the expiry burst
=============================================

In signoff-3 the gate-level runs of ``+test=expiry_burst`` failed from the third random start
and from all ones. One SEND to context 296 (bucket 74, no timer armed) took 13 cycles against
the bound of 11. A random start reseeds the testbench's stimulus as well, and the RTL fails
alike with the same seed, so we traced it on the RTL:

.. code-block:: text

   bench +test=expiry_burst +period_ns=1.176 +verilator+rand+reset+2 +verilator+seed+3
   BENCH FAIL 13277.0 ns cycle 11290: latency 13 cycles for the event of key fcb71f7ab4bdd2c
     accepted at cycle 11277 (limit 11)

A waveform of the pipeline from 13,050 ns shows the cause. The columns are the event in HS
(bucket, in hex), whether it issues, the forced turn, the force count, the internal operation
in the offer register (context, in hex), its window compare, its blocked flag and its issue.

.. code-block:: text

   ns        HS bucket  issue  force  count  iop ctx  iop hazard  blocked  iop issue
   13262.3   182        1      0      d      608      0           0        0
   13263.5   ee         1      0      e      608      1           0        0
   13264.7   4a         0      1      f      608      1           1        0
   13265.9   4a         0      1      f      608      1           1        0
   13267.0   4a         0      1      f      608      1           1        0
   13268.2   4a         0      1      f      608      0           1        0
   13269.4   4a         0      1      f      608      0           0        1
   13270.6   4a         1      0      0      63e      0           0        0

The wheel was behind, and the pop check of context 0x608 (bucket 0x182) waited in the offer
register. An event of bucket 0x182 issued at 13262.3 ns, so the check met it in the hazard
window from the next cycle. Two cycles later the force count reached its turn, and the forced
turn held the SEND of bucket 74 (0x4a) at issue for five cycles while the check itself waited
on the window. The check issued only once the entry of bucket 0x182 was released, and the
SEND issued a cycle later, 13 cycles before its result.

The cause is the issue rule, not the netlist. A forced turn held every event until the forced
check issued, however long the check itself waited. The specification lists a forced turn as
a reason to wait, but gives no bound, and the testbench cannot see when a turn is forced, so
an exemption for it could only be a whole phase of the run. We therefore changed the RTL.

Fix
---

A forced turn holds no event when its check waited on the hazard window in the cycle before.
The turn stays due. An event of the check's bucket then waits at issue, and gives way to a
pending tag write of its group, until the check has issued, so that the check's window
entries drain and the check cannot be starved. Events of other buckets go on. A forced turn
now holds any one event for at most two cycles: the cycle in which the check first meets the
window, and the cycle in which it issues. Events of the check's bucket already fall under the
specification's case of a check of the same bucket, and the testbench exempts them by that
rule. ``doc/interface.rst`` (Throughput and latency) and the plan (Issue rules) state it.

.. list-table:: The same run before and after (RTL, testbench build with a waveform dump)
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Changed RTL
   * - ``expiry_burst``, random start, seed 3
     - fail, longest 13 cycles
     - pass, longest 11 cycles, 751 M/s
   * - all twelve runs, 30 random starts and seeds each
     - not run
     - 359 of 360 pass

The one remaining failure of that sweep, ``+test=random +seed=217`` from random start 17,
showed a second cause, traced in the same way. Slots passed every four cycles, faster than a
walker can enter them, so both walkers wanted to enter for 440 cycles on end. No link left
the link queue in that time, the events that arm a timer waited for a link credit, and the
result of one event came 425 cycles after it was accepted. The testbench then gave up
matching an expiry of that bucket after 400 cycles. The frozen RTL shows the same stall in
that run (261 cycles), only shorter. A walker now holds the link queue only in the cycle in
which it would enter, so entries and links take turns.
