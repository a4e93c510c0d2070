Start-independent testbench (release 1.3.1)
===========================================

Release 1.3 signed off three configurations and left the grade open on one item: gate-level
runs of ``+test=timers`` at 1.000 ns failed from the starts seed3 and all ones, on both
netlists. This record traces that failure to the testbench, gives the fix, and shows that no
check of the release 1.3 testbenches was removed or loosened. The RTL and the four layouts
did not change.

The fault
---------

We ran the failing cases again first, with the release 1.3 testbench, from the gate-level
runs' own command files and on the RTL through ``scripts/bench_seeds.sh``. Every one stops at
the same line:

.. list-table:: First failing line of each case, release 1.3 testbench, 1.000 ns
   :header-rows: 1
   :widths: 30 16 54

   * - Design
     - Starts
     - First failing line
   * - Grade, synthesized netlist
     - seed3, ones
     - ``BENCH FAIL 41331.0 ns cycle 41331: MAX_RETRY: two expiries expected``
   * - Grade, final netlist
     - seed3, ones
     - the same
   * - Grade RTL (release 1.2 RTL)
     - 3, ones
     - the same; zero, 1 and 2 pass

The two later lines of those runs were ``MAX_RETRY: ACK did not restart the timer`` and the
fast-slot floor, ``linking events at 354.4 M/s while slots passed fast, below 354.9 M/s from
the commit steps of 979 links and 858 slot steps``.

We then searched the 850 MHz part for the same fault with that testbench, on the RTL of
releases 1.0, 1.1 and 1.2 through their patches, from 20 random starts and the zero and
all-ones starts (264 runs for each release and clock):

.. list-table:: Release 1.3 testbench from 22 starts
   :header-rows: 1
   :widths: 14 20 66

   * - RTL
     - 1.176 ns
     - 1.000 ns
   * - 1.0
     - 264 of 264
     - 252 of 264: ``+test=timers`` fails as above and ``+test=races`` with ``latency 13
       cycles for the event of key c8b5b13db2c054b accepted at cycle 14454 (limit 11)``, from
       the starts 3, 9, 10, 12, 20 and ones
   * - 1.1
     - 264 of 264
     - 258 of 264: ``+test=timers`` as above, from the same six starts
   * - 1.2
     - 264 of 264
     - 258 of 264: ``+test=timers`` as above, from the same six starts

The six failing starts give the same lines at the same cycles, so they share one stimulus
stream, and every other start gives a second one. The testbench declared ``clk`` and ``hclk``
without a start value and set them to 0 in an ``initial`` block. Where a start had filled a
clock with 1, that assignment was a falling edge at time 0, so every port process waiting on
``negedge clk`` ran once more and drew one more random number, and the whole stream moved by
one draw. Giving the two clocks a start value of 0, and changing nothing else, made ``timers``
and ``races`` pass from the starts 3, ones, zero and 1 at 1.000 ns (8 of 8). The 850 MHz part
passed from every start at its own clock only because both streams happen to pass there.

In the second stream at 1.000 ns, the MAX_RETRY phase took ``key = random_key()`` in a bucket
whose four ways were live. Its SENDs got NO_SPACE in the design and the model alike, and the
phase then read ``model.record[-1]``, the record of no context. The fast-slot floor failed in
the same stream on a correct design because its half cycle for each slot step had been fitted
to one release 1.2 run. The races failure on the 1.0 RTL is one event of the pop-check phase
that took 13 cycles, where the 1.0 testbench allows 11 to every event it does not exempt (it
exempted 3,169 of the 3,170 in that run). The testbenches from release 1.1 on bound each event
by the rule of the interface specification (Latency of each event) instead. We did not trace
that event further, and the new stimulus does not meet it.

Each failing (test, start, seed, clock) is kept as a named case in
``tests/cases/bench_starts.txt``, and ``make bench-cases`` runs them on the RTL in CI. With the
release 1.3 testbench, all 24 cases fail, and with the new one all pass.

What changed
------------

Stimulus
~~~~~~~~

Every random draw of the testbench now comes from its own splitmix64 generator, seeded from
``+seed`` alone (1 by default). The main test thread draws through ``stim_word()`` and
``stim_range()``, and the falling-edge port process has three streams of its own, for the idle
``ev_data``, ``res_ready`` and ``exp_ready``, so the order in which processes run in one time
step cannot move a draw. No ``$urandom``, ``$urandom_range`` or ``shuffle()`` is left. Every
module-level variable and every scalar local of a task or function has a start value, the
clocks included. The reset pins start high and are driven low at time 0. Without that edge
the all-ones start left the reset synchronizer released, and the assertion in
``pdct_ctx_store`` fired at 1 ns.

A digest of everything driven into the design, folded by FNV-1a at each rising edge of
``clk`` and ``hclk`` (the events with their data, both readies, ``tick``, both resets, the
scan and test inputs and every AHB-Lite input), is printed at the end of each run as
``FIGURE stimulus_digest``. ``make stimulus-check`` runs every run of the release 1.2 sources
from the zero, all-ones and a random start at one seed and requires one digest for each run.
``make stimulus-check-bad`` gives a copy of the testbench whose result stall reads an
uninitialised variable, and the check must fail on it. A one-bit change of a PSN moves the
digest of ``+test=timers`` (1389640813 to 604897517), the same from every start.

Preconditions
~~~~~~~~~~~~~

Each directed phase now sets up what it needs or finds it through the reference model, and
asserts it with a message of its own before its checks. A phase that cannot get its state
fails and never passes without having checked. The shared helpers are ``fresh_key`` (at most
1000 draws for a key without a context whose bucket has the free ways asked for, counting the
ways claimed since the last drain), ``live_context`` and ``record_of`` (a context that must
exist, in place of every ``model.record[context_of(...)]``), ``expect_contexts`` and
``expect_pool``.

.. include:: testbench_phases.rst

Full bucket
~~~~~~~~~~~

The phase "full bucket refuses new keys" in ``+test=buckets`` takes a bucket that the model
shows with four live ways and no node on a wheel. Three SENDs of new keys of that bucket with
arm set and an ACK of a fourth new key then go in. Each must get its result, the SENDs
NO_SPACE and the ACK MISS, as the checker compares every result word with the model. The
phase also requires three more NO_SPACE in the model and in the design's NO_SPACE counter, no
create and no hit, the model's four ways unchanged, and a LOOKUP hit of each old key on its
own context.

Link steps and the fast-slot floor (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fitted fast-slot floor is gone. The floor that stays in the fast-slot phase is the one
the specification's link steps give, with every link counted at 3 cycles, because the bench
cannot tell a link into the filling slot from the first link into a new slot. It cannot show
a step that has grown by one cycle, so the specification now states that the steps are exact
while no wheel is behind and the slot count stands still (interface specification, Latency of
each event, and Throughput and latency), and a directed phase checks them to the cycle with
the time base stopped:

* 40 events that link into the filling slot, offered one per cycle, must be accepted in 39
  cycles;
* two runs of 80 read-modify-write links, with the first two links of the second wheel of
  each run into another slot, must take at most 3 cycles a link plus 12, and once the queue
  has filled the accepts of its last 49 events must span exactly 48 steps (144 cycles). The
  first run has its misses on the close-wait wheel and the second on the retransmit wheel.

The exact span rests on the specification's statement that with equal steps every credit
comes back the same number of edges after its link left. On every release and at both clocks
the phase counts 39 cycles for the filling-slot run and 187 (144 once the queue was full) for
each read-modify-write run.

Control mutant #90, which commits a slot-miss link of the retransmit wheel's slot unit one
cycle late, gives 146 cycles in the second run and fails there. The first version of the phase
had both misses on the close-wait wheel and allowed 145 cycles. The sign-off's mutant run
showed #90 surviving it, and the review (R8-1, R8-2) found a design with only the miss that
moves the filling slot late reading 145. The second run and the exact span were added for
these, and that design now fails with 145 against 144.

Link credits (R6-12)
~~~~~~~~~~~~~~~~~~~~

With the issue register observed, the latency check now gives a link credit back two edges
after its link left when another link entered the queue on that edge, the rule of the
interface specification since R6-12, where it had kept one edge. A credit that comes back
later than that edge fails with a message of its own beside the latency message. Without the
probe the bench still gives one edge in every case, which is stricter than the specification.
In every build the chain of link leave edges now goes on through the holders dropped from the
front of the list. Before, after more than 48 links in a row it restarted at the oldest holder
kept and fell about 40 edges short of the stated bound, which failed a correct design in the
link-step phase.

Scan enable (mutant #28)
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant #28 loads the skid buffer's second entry on every clock of its gate, which only shows
when ``scan_en`` holds the gate open. ``+test=scan_clocks`` runs 6000 events with ``scan_en``
high and ``test_mode`` low, after 300 creates, alternating between 4 and 32 hot contexts so
that the issue stage waits and the input skid buffer stays full while ``ev_data`` changes
behind it, with every result checked against the model. The mutant is caught during the
creates already, at cycle 825. It is not in the sign-off's list of runs, because on a
netlist ``scan_en`` shifts the chains, so ``make scan-clocks-check`` runs it on the release
1.2 RTL and ``make scan-clocks-check-bad`` on that RTL with ``tests/cases/skid_load_second.patch``
(#28 written into the source), which it must fail. The sign-off's own draw still counts #28 as
a survivor for that reason.

Both output ports stay ready in that run. With result or expiry stalls and ``scan_en`` high,
the correct RTL fails, because the output queue holds a waiting word only through its clock
gates. The interface specification has ``scan_en`` low in functional mode, so this is no
functional fault, but ``scan_en`` high is not the same as low for a register without an enable
of its own.

Checks before and after
-----------------------

``make check-table`` writes the table below from the release 1.3 testbenches (commit
``e54b67a``) and the current ones, and fails unless every check of the old ones is kept with
the same message and the same two lines of code before it, or has a row in
``runs/testbench_checks.csv`` with its mark, its counterpart in the new testbench and the
reason. ``make check-table-bad`` drops one check and must fail. No check was removed. The
four that changed are the two fast-slot floors and the two latency checks of release 1.2.

.. include:: testbench_checks_table.rst

New checks on bad inputs
------------------------

Each new check was run once on an input that must fail it. The RTL copies are
``tests/cases/*.patch`` on the release 1.2 sources, run with ``+test=timers`` at 1.176 ns from the
zero start, and "release 1.3" is the release 1.3 testbench on the same copy.

.. list-table:: New checks and the inputs that fail them
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Bad input
     - Result
   * - Filling-slot links keep pace with the port
     - ``link_fill_commit_late.patch``: a filling-slot commit one cycle late, so each such
       link takes 2 cycles
     - ``40 events that link into the filling slot took 52 cycles at the port, expected 39``,
       the only failure. Release 1.3 passes it.
   * - Exact span of a full queue, each wheel
     - control mutant #90 (retransmit wheel), and a copy with only the miss that moves the
       filling slot late (close-wait wheel)
     - 146 and 145 cycles against 144. Release 1.3 caught #90 with its fitted floor; the
       second copy was not run on it.
   * - Stated bound of a read-modify-write run (3 cycles a link plus 12)
     - ``link_rmw_stall.patch`` (a stall of 100 cycles before a read-modify-write after 64 idle
       cycles) with ``bench_many_errors.patch`` (the run ends after 10,000 errors, not 8)
     - ``80 read-modify-write links accepted in 286 cycles, above 252 from the stated link
       steps``, after 62 latency failures. With 8 errors the per-event latency check ends the
       run before it, and no link-path fault was found that reaches the bound first.
   * - Fast-slot floor from the stated steps
     - ``link_pop_slow_behind.patch`` (the link queue pops once in 8 cycles while a wheel is
       behind) with ``fast_slot_floor_no_slot_term.patch`` (the floor without its 6 cycles for
       each slot step)
     - ``128.1 below 221.1 M/s``, and the correct RTL passes the spoiled floor at 296 M/s. With
       the slot-step term no RTL can fail this floor in that phase, since slots pass every 4
       cycles and the floor allows 6 for each.
   * - Stimulus digest
     - ``stimulus_from_start.patch`` (result stalls) and ``stimulus_fill_from_start.patch``
       (idle event words), each reading an uninitialised variable
     - different digests from the zero, all-ones and random starts (``make stimulus-check-bad``)
   * - ``+test=scan_clocks``
     - ``skid_load_second.patch`` (#28)
     - ``scan_clocks: a result or expiry differs from the model with scan_en high`` at cycle
       825 (``make scan-clocks-check-bad``)
   * - Full bucket, preconditions
     - copies of the testbench with the free-way search, the bucket search and the first SEND
       forced to fail
     - each fails with its own message
   * - Check table
     - a testbench without ``MAX_RETRY: two expiries expected``
     - ``make check-table-bad`` fails it

The copy with the link queue popping slowly while a wheel is behind was caught by the release 1.3
testbench's fitted floor (130.6 below 257.3 M/s) and passes the new one, though it breaks the
212 M/s that the specification states for a wheel behind with no slot step. No phase holds a
wheel behind with the slot count still and the link queue full, so that rate is not checked
tightly (R8-5).

Runs with the new testbench
---------------------------

All on the development tree, with the layouts of release 1.3 left as they were.

.. list-table:: Runs of the new testbench
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make bench-seeds``: every run of the 1.0, 1.1 and 1.2 RTL through their patches, from
       20 random starts with their own seeds, at 1.176 and 1.000 ns
     - 1,440 of 1,440 passed
   * - ``make bench-cases``: the 24 named start cases on the RTL
     - 24 of 24 passed (all 24 fail with the release 1.3 testbench)
   * - ``make stimulus-check``: the 12 runs and ``+test=scan_clocks`` of the release 1.2
       sources from the zero, all-ones and random starts 3 and 7, at both clocks
     - one digest for each run at each clock, 104 compared; ``make stimulus-check-bad`` fails
       on both spoiled copies
   * - ``signoff run signoff/pdct1g.toml --only gatesim``: the grade's synthesized and final
       netlists from three random starts and all ones
     - 24 of 24 runs passed. The two rows of ``signoff/pending`` then failed, since nothing
       failed under them, and were removed.
   * - ``signoff run signoff/pdct_eco2.toml --only lock,design,bench,coverage,mutants``
     - bench 16 of 16; lines 99.629%, branches 96.774%; mutants 26 of 30 over all modules and
       20 of 20 in control logic, survivors #3, #20, #28 and #30
   * - ``make latency-check``, ``make latency-check-bad`` (release 1.2, 1.176 ns)
     - every event within its bound; both spoiled copies fail, the late credit hold with the
       latency message and the late-credit message
   * - ``make scan-clocks-check``, ``make scan-clocks-check-bad``
     - passes from the zero, all-ones and random start 3; fails on #28
   * - ``make check-table``, ``make check-table-bad``
     - up to date; fails without the MAX_RETRY expiry check

The first mutant run, with the first version of the link-step phase, had #90 surviving
(19 of 20 in control logic), which led to the second read-modify-write run.

What stays open
---------------

* The rate of a wheel behind (one cycle more a step) and of a slot step (six) are checked only
  by the floor from the stated steps, which has about three times the headroom in the
  fast-slot phase (R8-5).
* With timers near, traffic on few hot contexts (``+test=scan_clocks`` with its timers moved
  close, ``scan_en`` low or high, start zero at 1.176 ns) failed the forced-turn check of the 1.2
  testbench on the correct RTL in 50 of 223 runs, and every failure traced so far is a fault of
  the check, not of the design:

  - In 48, the check paired an expiry with a node whose context had been re-armed before its
    check, so the design relinked the node, as the interface specification requires (Pop
    check), and sent the expiry from a later check. The bound of Forced turns applies to the
    owed check, not to a later node.
  - In the other two, and three more found in a further 180 runs, the retransmit walker was far
    behind the slot count. The check placed the owed point as if the walker had reached the
    node's slot when the count left it, which the specification does not give: a walker that
    lags sends its expiries late and loses none (Pop check), and the bound of Forced turns
    starts once the check is in the offer register. Each of these checks issued within 5 to 45
    cycles of its offer.

  Fixes for both (judge only the current arm, and give no owed point to a node whose wheel still
  has an open check of an earlier slot) pass all of those runs and still fail a design whose
  forced turn never comes due, but they leave the check judging almost nothing outside
  ``+test=expiry_burst``. They are not in this release, since no run of the sign-off's list meets
  either case. A probe of the RTL's own owed signal found no check over the bound in those runs
  when the 15 events of Forced turns are counted only while a wheel is behind, and 187 checks in
  49 runs over it when every event since the last internal issue counts, so the specification
  should say which events count.
* Two runs of that traffic (TICK_DIV 4, RTO 20, CW 10, seeds 107 and 108) fail the port-only
  latency check on the correct RTL (13 and 14 cycles against bounds of 12). Both are faults of
  the check: the retransmit walker was almost a revolution behind the slot count, so it entered
  a node's slot before its deadline and the node's check held a LOOKUP of its bucket, as Latency
  of each event allows while a walk may not have ended. The check assumes that a node is reached
  only once the slot count reaches its deadline's slot. The latency check with the issue
  register observed passes both runs and names the pop check that held the event. A fix that
  counts every bucket with an armed context as possibly held while a wheel may be behind passes
  both, but loosens the port-only bound for about a tenth of the events, so it is not in this
  release. The interface specification would be clearer with a sentence that a lagging wheel may
  enter a node's slot a revolution or more before its deadline.

The traffic of these runs is ``tests/cases/scan_clocks_near_timers.patch`` on the release 1.2
testbench, run as ``+test=scan_clocks +scan_level=0 +near_div=D +near_rto=R +near_cw=C
+seed=S`` (for example D 4, R 20, C 10 and S 25).
* The forced-turn and port-only latency weaknesses of release 1.2 are unchanged.
* Mutant survivors #3, #20 and #30 stay, for the reasons in the run record of sign-off 4. #28
  survives in the sign-off's draw and is caught by ``make scan-clocks-check``.
* The reset pins fall at time 0, an edge that Verilator takes but another simulator might miss
  (R8-7).
