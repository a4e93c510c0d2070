#############
Design review
#############

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. A second review of the plan followed with five more cases. After the issue
rules changed (internal operations beside the event, the tag-port yield, five tag buffer
entries a group, eight expiry queue entries and the reaper's new order), the specification
was reviewed a third time (R3), and the changes that came out of that review and of the
latency trace were reviewed a fourth time (R4). The rule of release 1.1, under which a due
forced turn keeps its credits and the wait of its bucket, was reviewed a fifth time (R5),
with the per-event latency bound of the interface. The rule of release 1.2, under which a
forced turn is owed before it is due and the events give its tag group's writes the port, was
reviewed a sixth time (R6), and R6-12 came from the latency check with the pipeline's issue
register observed. The plan of the 1 GHz grade, with its constraints, spare cells and sign-off
settings, was reviewed a seventh time (R7). The testbench of release 1.3.1, whose stimulus
follows the seed alone and whose phases assert their own preconditions, was reviewed an eighth
time (R8), against the interface specification. The floorplan of the compact derivative was
reviewed a ninth time (R9), with its areas, channels, pins, grid and hold room worked through.
The link credit rule of release 1.6, under which an owed pop check counts a link that has just
entered the queue once, was reviewed a tenth time (R10), against the specification's Internal
operations and the interface's Forced turns and latency rows, first in a form that counted the
link once in every cycle and then in its final form. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that
shows the fix holds. Runs written ``+test=...`` are testbench runs on the RTL, and model runs
are those of the chapter Protocol models. Where a run covers a case only in part, the row says
so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 40 9 26 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Cancel bumped the generation and kept the link flag. A re-arm then only rewrote the
       deadline, the old node was dropped as stale, and the retransmit timer never fired.
       Clearing the flag instead let a second node overwrite the one next pointer and cut
       the slot list. Teardown and reuse with a node still linked failed the same two ways.
     - serious
     - Arm bit and link flag per wheel. Only a link sets the flag, only a pop check clears
       it. Cancel clears the arm bit, and only teardown bumps the generation. Flags survive
       teardown and reuse and are cleared by the init sweep.
     - Model runs ``context_bug1`` and ``context_bug2``. ``+test=timers`` (cancel then
       re-arm, teardown then reuse with a linked node).
   * - DR-2
     - With a close-wait period of 1000 slots a node was relinked into the slot being
       walked and came back before the walker finished, so the slot never emptied and the
       wheel stopped.
     - serious
     - The walker detaches the slot's list on entry and walks the detached chain.
     - Pipeline model (a period of three slots on a wheel of two). ``+test=timers`` (a
       period over 256 slots).
   * - DR-3
     - With a wheel backlog, one cycle in four went to internal operations even with an
       event waiting, about 560 M events/s against 676 Mpps.
     - serious
     - Internal operations take every cycle in which the event does not issue, and one
       choice in 16 by force only over the backlog threshold.
     - ``+test=expiry_burst``, event rate checked against the port's worst case.
   * - DR-4
     - Two established peers of one bucket accepted a cycle apart were serialized by the
       bucket compare, and the second result came 13 cycles after its event.
     - serious
     - The window keeps a key digest and a tag-change flag. Different keys of one bucket
       wait only for a create or teardown, or one cycle until TC.
     - ``+test=buckets``, latency checked for 200 back-to-back hits.
   * - DR-5
     - A burst of first packets that arm their retransmit timers held window entries until
       the link was written, with two read-modify-writes per link. The window filled and
       the rate fell to between 212 and 425 M/s.
     - serious
     - Window entries do not wait for the link. Links wait in a credited queue and go to
       the slot head through filling-slot registers, writing the context's own row.
     - ``+test=create_burst``, event rate checked against the port's worst case.
   * - DR-6
     - In the same burst every create wrote a tag macro, and the next read of that group
       stalled half the time, about 536 M/s.
     - serious
     - A tag write buffer per group drains in cycles in which no read uses the group. It
       was planned with two entries and has five, because three left the burst at 667 M/s,
       below the port's worst case.
     - ``+test=create_burst``, event rate checked against the port's worst case.
   * - DR-7
     - Clock-gated flops with synchronous reset got no edge during reset, so a window entry
       could come up valid and block its bucket, and queue pointers could come up unequal.
     - serious
     - The clock-gate wrapper opens the gate while its domain's reset is low.
     - The four-state reset check (``make xcheck``) and gate-level runs from random start
       states in sign-off. The testbench simulates in two states and cannot show it.
   * - DR-8
     - A synchronizer on ``hresetn`` kept the slave in reset two edges after the master
       left it, so the first write was lost while ``hreadyout`` reported it done.
     - serious
     - ``hresetn`` is timed as an ``hclk`` input and used without a synchronizer.
     - ``+test=fabric_reset`` (a write in the first cycle after the release).
   * - DR-9
     - The path from the hazard compare to the tag macro address was about 1.05 ns of the
       1.141 ns available, not the 450 ps estimated.
     - minor
     - The tag read starts from the HS register, and the issue decision only qualifies TC.
     - Timing of the routed layout at SS in sign-off.
   * - DR-10
     - UP and the path from TC to the context macro were understated.
     - minor
     - Budgets corrected. UP is split over two cycles.
     - Timing of the routed layout at SS in sign-off.
   * - DR-11
     - A bank conflict costs one cycle in nine rather than eight, and hazards about 3%, so
       the rate is about 733 M/s rather than 744.
     - minor
     - Figures corrected.
     - ``+test=workload``, event rate checked against the port's worst case.
   * - DR-12
     - One window entry is about 65 cells, so the depth range moves the total by about
       1,000 cells only.
     - minor
     - The first synthesis sets the depth within its range. It counted 21,980 cells at 24
       entries, the depth nearest the planned count, and about 100 cells per entry.
     - First synthesis count.
   * - DR-13
     - 512 four-way buckets hold fewer than 2048 peers, and a fifth key in one bucket is
       expected at about 430 peers.
     - minor
     - The specification states the capacity and the NO_SPACE result.
     - ``+test=buckets`` fills one bucket and checks NO_SPACE for a fifth key. The capacity
       figures are derived and not measured.
   * - DR-14
     - A context at the tail of a slot in both wheels took two interleaved
       read-modify-writes of its link row, and the second restored an old pointer.
     - minor
     - The wheel unit finishes each row's read-modify-write before any other access to it.
     - ``+test=timers`` (contexts on both wheels). The pipeline model has one wheel and
       does not cover it.
   * - DR-15
     - A reset of one domain during a configuration or counter handshake left the request
       and acknowledge out of phase, so the next transfer was misread.
     - serious
     - Each side's handshake state recovers when the other side is reset in mid-transfer.
     - ``+test=core_reset`` and ``+test=fabric_reset``, each with a reset during a
       configuration handshake and during a counter read.
   * - R2-1
     - A reap or pop check has no key, so the digest rule cannot hold it back. It could
       read a context before an earlier event wrote it back and then write the old record
       over the event's update, tear down a live context and clear its link flag with the
       node still on the wheel.
     - serious
     - An internal operation waits on every valid window entry of its bucket.
     - Model run ``pipeline_bug1``. ``+test=races`` (reap and pop checks against events).
   * - R2-2
     - An event that waits for a create of the same key read its tag group every cycle,
       so the create's tag write never drained and the event port hung.
     - serious
     - After a stalled cycle the group's tag port goes to a pending write, and the
       candidate reads its tags again before it issues.
     - Model run ``pipeline_bug2``. ``+test=buckets`` (second event right after a create).
   * - R2-3
     - A relink queued just before the slot count moved on was written after the walker had
       entered the next slot, so the expiry came a whole revolution late.
     - serious
     - A link into a slot already entered for its deadline goes into the next slot to be
       entered.
     - Model run ``pipeline_bug4``. ``+test=timers`` (zero period, and a relink just after
       the slot was entered), expiry slot checked.
   * - R2-4
     - An internal operation without an expiry credit stalled at IS and held events behind
       it while ``exp_ready`` was low, which could deadlock with the neighbor.
     - serious
     - The internal operation is checked at IS beside the event and never holds HS. It
       issues only in cycles that the event does not take, needs an expiry credit to issue,
       and is forced only when it has its own credits.
     - Model run ``pipeline_bug3`` (a forced turn without the check's own credits, with
       ``exp_ready`` held low) holds an event beyond the bound. ``+test=races`` checks the
       event rate with ``exp_ready`` held low.
   * - R2-5
     - A reset of one domain changed a crossing word while the other domain was loading it,
       so the core could take a mixture of old and reset bits.
     - serious
     - Crossing words sit in holding registers without reset, loaded only while the
       handshake is idle and the other side's synchronized signal has been seen low. Each
       side waits after its own reset before it takes part in a handshake.
     - In part. ``+test=core_reset`` and ``+test=fabric_reset`` show that each side
       recovers, and the crossing check of sign-off shows that only held words and
       synchronized bits cross. Simulation cannot show a mixed sample.

   * - R3-1
     - A forced turn held the event while the forced check waited on the hazard window, and
       the held event was not among the candidates that give their tag port to a pending
       write. A check waiting on a create's tag write could then wait for ever.
     - serious
     - The RTL already cleared the event's tag read during a forced turn, so the write
       drained. The forced turn now holds no event while its check waits on the window,
       events of the check's bucket wait for it, and events of its tag group give way to
       pending tag writes. The specification states all three (Issue rules, Throughput and
       latency).
     - ``+test=expiry_burst``: the forced-turn chase (48 pairs, the SEND to context 296
       among them, latency checked, 13 cycles on the old forced turn) and the forced check
       behind a create with LOOKUPs of its tag group on every cycle (no expiry in 600 cycles
       before the group yield). ``make bench-seeds``, 240 of 240.
   * - R3-2
     - "No link leaves the queue while a walker wants to enter" was undefined. Read as
       "while the wheel is behind", it froze the link queue for as long as slots passed
       faster than the walker entered them. An event waited 425 cycles in
       ``+test=random +seed=217`` from random start 17.
     - serious
     - A walker wants to enter only when it is idle, has read its chain and is behind. Links
       and entries take turns. RTL change in ``pdct_wheel_slots``.
     - ``+test=timers``: slots every 4 cycles with 1,200 arming events at the port rate,
       the event port never stopped for more than 100 cycles (longest 8, against 314 with
       the old walker). ``latency_trace.rst``.
   * - R3-3
     - A reap check held in the offer register was forced when a wheel fell behind, against
       "the reaper is never forced". Only pop checks forced would have left the wheel
       unserved while the reap check held the register.
     - minor
     - The RTL forces whatever the register holds, which keeps the wheel served. The
       plan (Forced share) now says so.
     - Not covered by a directed test. The forced-turn runs of ``+test=expiry_burst`` run
       with the reaper off.
   * - R3-4
     - The interface put the bank conflict at the operation issued three cycles before the
       candidate. The plan's stage table gives four.
     - minor
     - The interface now says four, as the RTL does.
     - ``+test=buckets``: two write-backs of one bank accepted 1 to 8 cycles apart, the
       second takes 8 cycles exactly at a gap of 4 and 7 otherwise.
   * - R3-5
     - ``ev_ready``, ``res_valid`` and ``exp_valid`` were plain flops, so a handshake could
       complete on the edge that resets the core, against the rule that no port takes a
       transfer while the logic behind it is in reset.
     - serious
     - The three handshakes are gated by the last flop of the core reset synchronizer,
       which the pin clears at once. RTL change in ``pdct`` and ``pdct_reset_sync``.
     - ``+test=core_reset``: the three handshakes are low a quarter cycle after the pin
       falls, and in three rounds an event offered as the pin falls is not taken, is offered
       again after the reset and gets exactly one result, and a held result and expiry are
       not delivered.
   * - R3-6
     - The plan claimed that a stall cycle taken by an internal operation never adds a wait
       to the event in HS, but an internal operation that does not yield can take a tag
       port that a stalled event gave up.
     - minor
     - The plan now says that a pending write can drain a cycle later.
     - Wording only. The latency checks of every run cover the added cycle.
   * - R3-7
     - The interface said the second of two hits of one bucket waits at most one cycle. It
       can also wait for bank conflicts and a tag-port yield, and still meets 11 cycles.
     - minor
     - The interface now lists those waits.
     - ``+test=buckets`` (200 back-to-back hits of one bucket, latency checked).
   * - R4-1
     - With links leaving the queue during a slot entry, a link placed while the walker
       entered its slot could race the entry on the slot macro and be lost or walked twice.
     - serious
     - No change to the RTL, which counts the slot as entered when the entry starts and
       commits a link only while the walker is idle. The plan now states both rules.
     - ``+test=timers`` (fast slots, every expiry checked against the reference model) and
       ``make bench-seeds``.
   * - R4-2
     - The wait of events of the forced check's bucket was keyed only on the turn being due,
       so with ``exp_ready`` held low it could stop the event port.
     - serious
     - No change to the RTL, where a turn is due only while the check has its expiry, tag
       and link credits. The interface now says so.
     - ``+test=races`` (event rate with ``exp_ready`` held low, 794 M/s).
   * - R4-3
     - A forced check waiting on a tag write of its bucket could be starved by events of its
       tag group that read the tag port every cycle.
     - serious
     - While a forced check waits on the window, events of its tag group give way to pending
       tag writes. RTL change in ``pdct_pipe``.
     - ``+test=expiry_burst`` (forced check behind a create, LOOKUPs of its tag group on
       every cycle for 600 cycles, expiry within 184 cycles, 171 measured).
   * - R4-4
     - A forced turn held the event again in every cycle in which the check met a bank
       conflict, up to five cycles, so the result could come on the twelfth edge.
     - serious
     - The force holds no event while its check meets a bank conflict. RTL change in
       ``pdct_pipe``.
     - ``+test=expiry_burst`` (forced-turn chase) and the latency checks of every run.
   * - R4-5
     - The reset gate makes three clocked outputs fall between clock edges, which a
       neighbor may sample near its own edge.
     - minor
     - Kept. The outputs fall like those of flops with an asynchronous clear, and the
       interface (Handshakes) says that a neighbor must treat that edge as asynchronous, as
       it treats the reset itself.
     - ``+test=core_reset``. Not shown at gate level with timing.
   * - R4-6
     - Found by the pipeline model (run ``pipeline_backlog``): the wheel unit's backlog
       flag dropped once the walker entered the current slot, so a pop check of an earlier
       slot left in the offer register was never forced, and behind a stream of events of
       its tag group its expiry came 41 slots late.
     - serious
     - A wheel that holds any node when the count leaves its slot stays behind until it
       holds no node. RTL change in ``pdct_wheel_slots``.
     - Model run ``pipeline_backlog``. ``+test=expiry_burst`` (a lone due node behind
       gapless LOOKUPs of its tag group: expiry 25 cycles after its slot is left, bound 31,
       and 1,930 cycles with the old flag).
   * - R4-7
     - Found by the pipeline model (run ``pipeline_timers_credits``): while a forced check
       waits on the window, an event of another bucket can take its last link credit. The
       turn then lapses, and with it the wait of events of the check's bucket, so such an
       event can keep the check waiting again.
     - serious
     - Fixed in release 1.1 by a netlist change on the routed 1.0 database. While a turn is
       due, events leave the check the last link credit and the last tag credit of its group,
       and events of its bucket wait until it issues, also while it meets a bank conflict. In
       release 1.6 an owed pop check's own link test counts a link that has just entered the
       queue once, where releases 1.1 to 1.5 counted it twice and the turn lapsed for that cycle
       when the check's credit was the last one free (specification, Internal operations).
     - Model runs ``pipeline_timers_credits`` (1.1 rules) and ``pipeline_timers_credits_1_0``
       (must fail). ``+test=expiry_burst``, forced-turn credit phase (fails on 1.0), and its
       full link queue phase in the order LLBLB (fails on 1.5 with the expiry 98 cycles after
       the owed point against a bound of 47, passes on 1.6).
   * - R5-1
     - A pop check that only relinks (its deadline not yet due) holds its bucket as long as a
       due one. An event of that bucket behind a forced check of it came 5 cycles past the
       latency bound, because the interface granted the wait only to buckets with due timers.
     - serious
     - Specification corrected. The wait behind an internal operation is granted to every
       bucket with a node on a wheel whose slot has been entered and whose walk may not have
       ended, relinks and drops included, and to every bucket while a reaper sweep may run. An
       event of a due forced check's bucket first waits up to 20 cycles for the check.
     - Per-event latency check of every testbench run.
   * - R5-2
     - A turn comes due only with its tag credit. Events of the check's tag group at issue in
       every cycle, none of them stalled, keep every write of that group from draining, so the
       turn never comes due while they last.
     - serious
     - Fixed in release 1.2 by a netlist change on the routed 1.1 database. The turn is owed
       once the check holds its expiry credit. From then on events leave the check its last
       link and tag credits, and while it has no tag credit the events of its group give the
       tag port to the group's pending writes. An owed check issues within 28 cycles, plus 6
       for each slot entry, from release 1.6 on, whose pop check keeps its link credit in the
       cycle after a link entered the queue (R4-7).
     - ``+test=expiry_burst`` (owed-turn phase, 240 cycles of LOOKUPs of one group, fails on the
       1.1 RTL with the expiry 232 cycles after the owed point against a bound of 47, and gives 7
       on 1.2), the forced-turn bound of every testbench run, and model runs
       ``pipeline_lookups``, ``pipeline_lookups_1_1`` and ``pipeline_bug9``.
   * - R5-3
     - The latency term behind a create (12 cycles after the create issued) broke when other
       events of the group kept the create's tag write in the buffer before the event arrived:
       the event came 2 cycles late.
     - serious
     - Specification corrected. Behind a create whose tag write may still wait in the buffer,
       the bound allows 11 cycles from the event's own start, since a waiting event gives the
       port to the buffer from its second cycle. A SEND that waits for a tag credit gets 6
       cycles from its start on the same grounds.
     - Per-event latency check of every testbench run.
   * - R5-4
     - An event that needs a credit kept for a due check waits until the check issues and
       then for its own credit, far longer than the two cycles the interface allowed a forced
       turn, and the event behind it missed its bound by a cycle.
     - serious
     - Specification corrected (Forced turns, and the table of the per-event bound, which
       grants 20 cycles more while a wheel may be behind). The RTL keeps such an event reading
       its tag group, to keep the tag port's choice short.
     - Per-event latency check of every testbench run.
   * - R5-5
     - The link-credit term of the per-event bound depended on when links leave the queue,
       which the interface did not bound, and left out the links of pop checks.
     - minor
     - Specification corrected. The term now rests on the slowest step at which links leave
       the queue, counted from the links the events make. Links of pop checks are not seen at
       the ports, and no event has broken its bound on them in the runs, so this part stays a
       known weakness of the check.
     - Per-event latency check of every testbench run.
   * - R6-1
     - An event that may link, behind a pop check that is owed but lacks its link credit,
       waits for a second credit, since the first that comes back stays with the check. The
       link-credit term of the per-event bound counted on the sixteenth-latest credit and came
       short by up to a link step, more with a slot entry in between.
     - serious
     - Specification corrected. While a wheel may be behind, an event that would take a
       credit kept for an owed check gets the owed wait in its bound (Latency of each event).
     - Per-event latency check of every testbench run (kept-credit term). The testbench cannot
       see whether a credit is really kept, so it grants the wait to every such event while a
       wheel may be behind.
   * - R6-2
     - A SEND of the owed check's group that would take the check's last tag credit still
       reads its group, so no write of the group drains until the check has issued. Its wait
       runs up to the owed bound, well past the forced-turn allowance of the per-event bound.
     - serious
     - Kept in the RTL, which keeps the tag port's choice a short path from HS. The wait is
       bounded by the owed bound, and the specification now grants it (plan, Internal
       operations, and the interface's per-event bound).
     - Per-event latency check of every testbench run (kept-credit term). The testbench cannot
       see whether a credit is really kept, so it grants the wait to every such event while a
       wheel may be behind.
   * - R6-3
     - The documents said a turn is due once the check holds its tag and link credits, which
       read as a link credit for a reap check too. Nothing keeps a link credit for a reap
       check, so built that way it could wait without bound behind linking events.
     - minor
     - Wording corrected in the plan and the interface: a link credit only for a pop check.
       The RTL takes no link credit for a reap check.
     - None. In the RTL the due term and the credit keep take a link credit into account only
       for a pop check. No run holds a forced reap check beside a full link queue.
   * - R6-4
     - The interface gave the owed waits twice and said that any other event loses at most
       two cycles to a forced turn, leaving out the tag drains that it lets pass.
     - editorial
     - The two-cycle statement now counts the drains (five while the check waits on the
       window, one while it is owed without a tag credit).
     - Per-event latency check of every testbench run.
   * - R6-5
     - The plan gave a link credit back two edges after its link left the queue, the
       interface one.
     - minor
     - The plan now says one edge, as the interface and the registered free count do.
     - Per-event latency check of every testbench run (link-credit term, one edge).
   * - R6-6
     - The measured event rates predate release 1.2, and a forced turn that costs two cycles
       on average would take the rate under 676 M/s at full forced load.
     - minor
     - The line-rate runs were measured again on the 1.2 RTL (release 1.2 record).
     - Line-rate runs on the 1.2 RTL: 767 M/s (workload), 717 (create burst), 753 (expiry
       burst) and 794 (races), the same as on 1.1.
   * - R6-7
     - The forced share of 53 M checks per second assumes each check finds its credits. With
       the whole owed wait on every check it falls to about 20 M per second.
     - minor
     - The plan (Forced share) now gives the worst case beside the usual one.
     - None. A statement of capacity, not a bound that a run checks.
   * - R6-8
     - The owed and due bounds do not count a full hazard window, which at a depth of 8 can
       fill in a create burst.
     - minor
     - No change. The block is built with a window of 24 entries, which at most 14 ever fill
       (plan, Hazard window), so the window is never full.
     - None. Stands on the plan's window sizing.
   * - R6-9
     - The new terms could lengthen the issue decision or the tag port's choice.
     - minor
     - Checked on the routed layout. The new cells sit on the tag port's choice and cost
       about 18 ps there, and the block keeps its setup slack (release 1.2 ECO record).
     - Sign-off of the release 1.2 configuration (slack).
   * - R6-10
     - Sentences of the plan still described the 1.1 turn (the 16th choice, a turn made due
       by a wheel that is behind, credits that come back only by drains).
     - editorial
     - Plan corrected.
     - None.
   * - R6-11
     - The interface carried the fault history of releases 1.0 and 1.1.
     - editorial
     - History removed from the interface. It stands in this table.
     - None.
   * - R6-12
     - With the issue register observed, an event in the fast-slot phase of ``+test=timers``
       issued one edge after its link-credit term allowed. A link had left the queue on the
       edge on which another link entered it, and the pipeline counts an entering link both
       in the queue and as pending for one edge, so the freed credit showed one edge late.
     - minor
     - Specification corrected. A credit is back two edges after its link left when another
       link entered the queue on that edge (Latency of each event). Until release 1.3.1 the
       latency check kept one edge, the stricter rule, and the event met its bound on the four
       edges between its issue and its bound. The check now applies the two-edge rule, and a
       credit that comes back later than the stated edge fails with a message of its own, so
       the check follows the specification in both directions.
     - Latency check with the issue register observed on the release 1.2 sources at 1.176 ns
       and on the grade's at 1.000 ns (``make latency-check``), and its spoiled copy with the
       credit hold one edge late, which fails with both messages (``make
       latency-check-bad``).
   * - R7-1
     - The spare flops were ``SDFHx1`` scan flops off every chain, so the floorplan and scan
       check counted 6,106 of 6,126 scan flops on a chain and failed, and the block was no
       longer full scan.
     - serious
     - The spare flops are plain ``DFFHQNx1`` cells, so every scan flop of the logic is on a
       chain and no spare is a scan flop (run record of the 1 GHz grade, Spare cells).
     - ``make layout-check`` and ``make scan-shift`` on the grade's layout.
   * - R7-2
     - The spare groups stood on a uniform grid, which put them only in the logic column and
       the north strip, none in the update or wheel channels. Each group's tie cell stood on
       the place of its first spare.
     - minor
     - The groups are chosen farthest-first over free sites at least 4 µm from every macro, so
       each channel gets groups, and the tie cell has a place of its own.
     - Spare group table and layout picture in the run record of the 1 GHz grade.
   * - R7-3
     - Every spare flop was on ``clk``, so an ECO in the fabric domain had no spare flop. The
       spare flops also count in the mean clock arrival, and the tree gives some leaf buffers
       to spare flops alone.
     - minor
     - The two groups nearest the ``hclk`` pin take ``hclk``. The 18 spare flops on ``clk`` are
       18 of its 5,921 registers, each within 16 ps of the mean, so they move the mean arrival
       by under 0.05 ps. The leaf buffers that drive only spares are accepted as the price of
       clocked spares.
     - Sign-off clocks check and ``make clock-report`` on the grade's layout.
   * - R7-4
     - The timing plan's estimate for the tag group did not follow from its bound: at half of
       the 204 ps the group still misses by 14.6 ps, and SLVT cannot shorten the macro's output
       delay or setup. Two figures for the tag macro outputs also seemed to disagree.
     - minor
     - Estimate corrected to −15 to +90 ps, with what SLVT cannot shorten. The record explains
       that the worst path out of a tag macro ends at a flop whose own worst path starts
       elsewhere.
     - Global route and final slack of each grade run (run record of the 1 GHz grade).
   * - R7-5
     - The plan named the key CRC as the event inputs' path, but the CRC starts from the skid
       register. The input paths run from ``ev_valid`` to the skid buffer's enable and mux
       selects.
     - minor
     - Timing plan corrected.
     - Port-group slack of the event inputs at sign-off of the grade.
   * - R7-6
     - The timing plan gave no figure for the three maximum delays that tighten to 1,000 ps
       (``rst_n`` and both crossing directions), nor for hold, which the new tree and the SLVT
       cells change.
     - minor
     - The plan now gives both on the 850 MHz layout at 1.000 ns.
     - Sign-off slack check of the grade (maximum delays and hold in both modes and corners).
   * - R7-7
     - The block's own IR drop grows with its current at 1 GHz, which leaves the chip's grid a
       smaller share of the 2.5%. Power is reported and not bounded, so nothing showed it.
     - minor
     - The integration notes give the grade's drop on each rail and what is left to the chip.
     - Sign-off ir check of the grade.
   * - R7-8
     - Nothing compared the function or the footprint of the two parts beyond ports, pins, pin
       order and outline, so a change to one part's RTL or to the LEF's supply pins or
       obstructions would not show.
     - minor
     - ``make parts-check`` compares the grade's RTL with release 1.2's, and the two LEF
       abstracts' outline, signal and supply pins and metal obstructions. It fails on a moved
       pin and on a changed RTL file.
     - ``make parts-check`` and ``make parts-check-bad`` in ``make signoff``.
   * - R7-9
     - The grade's budget table gave chain 7 the AHB-Lite budget of 1.25 ns, where the
       constraints give it a quarter of the ``hclk`` period, 625 ps.
     - editorial
     - Table corrected.
     - None.
   * - R7-10
     - The ``hclk`` floor of the 64-cycle crossing wait was scaled from the 850 MHz figure,
       not derived. Counting the fabric's reaction from the RTL (two synchronizer flops, their
       phase and the edge that drops ``config_request``) gives up to 4.5 ``hclk`` cycles.
     - minor
     - Derived for both parts: about 63 MHz at 850 MHz and about 74 MHz at 1 GHz, both far
       below the 400 MHz of ``hclk``.
     - None. No run varies ``hclk``.
   * - R8-1
     - The link-step phase put both of its links into another slot on the close-wait wheel, so
       a slot-miss commit one cycle late in the retransmit wheel's slot unit alone passed all
       twelve runs (144 cycles, the same as the correct design).
     - major
     - A second read-modify-write run on contexts of its own changes the retransmit period
       instead, so each wheel has its two misses inside the timed window.
     - ``+test=timers`` on a copy of the release 1.2 RTL with that commit late on the
       retransmit wheel only: the second run reads 146 cycles and fails. Mutant #90 in the
       sign-off's draw.
   * - R8-2
     - The span bound of the full queue allowed one cycle for a credit that took two edges, so
       a design in which only the miss that moves the filling slot commits late read 145
       against a bound of 145 and passed from every start.
     - major
     - The interface specification (Throughput and latency) states that m such events in a
       row, once the queue has filled, are accepted over m - 1 equal steps within two cycles
       either way: the port can take two of them in successive cycles, since the skid buffer
       holds one more, so one acceptance can sit up to two cycles off its step. The phase
       requires the span of its whole run exactly (144 cycles), which is tighter than that
       rule.
     - ``+test=timers`` on that design fails with 145 cycles against 144, and the correct RTL
       of every release passes at both clocks from every start (``make bench-seeds``).
   * - R8-3
     - The link-step checks rested on text that the specification did not yet hold: that the
       steps are exact, what the filling slot is, and the span rules.
     - major
     - The interface specification (Latency of each event, Link credits, and Throughput and
       latency) and the plan (Timer wheels and reaper) now give them.
     - None (documents).
   * - R8-4
     - The drafted rule gave m events the steps of m links, one too many, which read literally
       would have let the late design above comply.
     - minor
     - Corrected to m - 1 steps.
     - As R8-2.
   * - R8-5
     - The floor that stays in the fast-slot phase has about three times the headroom, so
       neither mutant above fails it, and the terms of a wheel behind (one cycle) and of a slot
       step (six) are checked tightly nowhere.
     - minor
     - Open. A directed run with a wheel held behind would check one event in four cycles to
       the cycle.
     - None.
   * - R8-6
     - The digest folded ``ev_data`` only while ``ev_valid`` was high, so idle event words drawn
       from a start state passed unseen, and it could not see where between two edges the
       reset pins changed.
     - minor
     - The digest folds every ``ev_data`` and the time of each edge of ``rst_n`` and
       ``hresetn``.
     - ``make stimulus-check-bad``, whose second case gives the idle event words a term from
       an uninitialised variable and must fail.
   * - R8-7
     - The reset pins start high and fall at time 0 in an ``initial`` block, an edge that a
       simulator other than Verilator could miss.
     - minor
     - Not changed. The sign-off and every own check run on Verilator, which takes the edge.
     - None.
   * - R8-8
     - The stimulus check compared only release 1.2 at 1.176 ns from one random start, and left
       out ``+test=scan_clocks``, though the fault was found at 1.000 ns.
     - minor
     - It now runs every run and ``+test=scan_clocks`` at both clocks from the zero, all-ones
       and two random starts.
     - ``make stimulus-check``.
   * - R8-9
     - Two messages named the wrong phase or named one phase two ways.
     - editorial
     - Names corrected.
     - None.
   * - R8-10
     - The fast-slot phase skipped its rate check without a message when fewer accepts than
       planned were logged (older than this release).
     - minor
     - The phase now fails in that case.
     - None. No run has logged fewer.
   * - R8-11
     - The late-credit message fires only beside a latency failure and can name the link
       credit where a later term set the bound, and the entry edge of a link (6 after issue)
       that the two-edge rule needs was not stated.
     - note
     - The interface specification (Latency of each event, Link credits) now states the entry
       edge. The message stays a pointer to the cause, not a check of its own.
     - ``make latency-check-bad``, whose late credit hold gives both messages.
   * - R8-12
     - The constant of 12 cycles in the link-step bound is sound, with a cycle to spare.
     - note
     - None needed.
     - None.
   * - R8-13
     - ``+test=scan_clocks`` catches the skid mutant during its 300 creates, not in the runs on
       few contexts that its notes named.
     - note
     - The record says so.
     - ``make scan-clocks-check-bad``.
   * - R8-14
     - A few locals of the full-bucket phase had no start value, and the order in which a
       concatenation of two draws is evaluated is not fixed by the language.
     - note
     - Start values given, and the draws of a key and of an idle event word are taken one by
       one in a fixed order.
     - ``make stimulus-check``.
   * - R8-15
     - The full-bucket phase checks what it claims: every result word against the model, the
       NO_SPACE counter read back, and the four old keys looked up again.
     - note
     - None needed.
     - ``+test=buckets``.
   * - R9-1
     - The update channel's north-south capacity was counted raw (1,070 tracks). With the
       router's derate and the M5 straps about 690 remain, while the cut at the bank seam near
       84 µm carries the read data of the four lower banks to the bank select (512) and the
       write, key and address buses, about 810 signals. No trial route backed the widths.
     - major
     - The widths stand, because the route answered the case: the global route of compact-1
       ended with one gcell edge one track above the derated capacity and free tracks on it,
       the tightest area at 99% (in the update channel at 84 µm, as the finding expects), and
       detailed routing ended with no violation. Splitting the bank select by level would
       change the RTL, which the derivative keeps. The specification now gives the measured
       outcome beside the estimate.
     - Global and detailed route of compact-1 and sign-off of ``pdctc`` (routing, slack),
       run record of the compact derivative.
   * - R9-2
     - Stacking gaps of 0.5 µm put the M4 pins of 14 macros up to 20 nm off the M4 tracks.
     - major
     - The macro script places each macro with the command that snaps its pins to the tracks,
       so the stacked macros stand at 86.688 µm and so on rather than at 86.66 µm. The
       floorplan check now asserts that every macro's pins are on the M4 tracks, on all three
       parts.
     - ``make compact-layout-check`` (macro_pin_tracks passes) and
       ``make compact-layout-check-bad``, which moves a slot macro 20 nm and fails.
   * - R9-3
     - The 109 east pins sit at every second M4 track in the north-east corner, the clocks
       among them, with 264 µm² of rows to take their escape, both clock roots and the fabric
       logic.
     - minor
     - Kept. Spreading the pins down the margin beside the link strip would put the fabric
       port beside the wheel channel's macro pins. The corner routed with no violation, and
       the clock checks pass on ``clk`` and ``hclk``.
     - Sign-off of ``pdctc`` (routing, clocks, slack of the fabric port) and
       ``make compact-clock-report``.
   * - R9-4
     - The north band holds about 1,408 µm² of rows once the keep-off above the columns is
       counted, so the planned 910 µm² of cells would fill 65% of it.
     - minor
     - Specification corrected to about 1,460 µm² and 62%. The placed derivative puts about
       940 µm² of cells above the column tops, and placement is legal.
     - Sign-off placement check of ``pdctc``; cell areas per region from the routed layout,
       run record of the compact derivative.
   * - R9-5
     - The drop was scaled from the 850 MHz part, not analysed, and its basis was not stated.
     - minor
     - The specification keeps the scaled estimate and says that sign-off's static analysis of
       the routed derivative, at its power corner and with the listed macro powers, gives the
       figure.
     - Sign-off ``ir`` check of ``pdctc`` (run record of the compact derivative).
   * - R9-6
     - The hold room beside a context bank was taken over its whole edge and with too large a
       buffer. The inputs span 44.1 µm, and ``BUFx2`` is 0.073 µm².
     - note
     - Corrected: 88 µm² of band against 50 µm² for five buffers on each input.
     - Hold slack at FF in the sign-off of ``pdctc``.
   * - R9-7
     - The derivative's floorplan targets, the replacement of the 53% rule and what the
       floorplan check holds it to were not stated.
     - minor
     - A table of targets for both floorplans is in the specification. The floorplan check
       reads the part's own plan (outline, utilization, channel widths, band, pins, scan,
       layers).
     - ``make compact-layout-check`` and its bad case, in CI and in the derivative's own
       checks.
   * - R9-8
     - The derivative fits the 850 MHz part's slot but is not pin-compatible, and the notes
       did not say so.
     - minor
     - The specification words the claim for the outline only, and the integration notes give
       the derivative's pins, supply straps and views.
     - Integration notes, section Compact derivative, from the derivative's LEF.
   * - R9-9
     - Slips: three gaps for five macros, a height sum, channel widths that did not follow
       their formula, two pin counts, the ``BUFx2`` area, 57 µm of rows measured to the die
       edge, and mixed builds.
     - editorial
     - Corrected. The channel widths now show the rounding, and the reference build is named.
     - None.
   * - R9-10
     - The derivative keeps the hazard window at 24 entries, though it never holds more than
       14.
     - note
     - Kept. The derivative is the release 1.2 sources unchanged, and a shallower window is an
       RTL change for a later release.
     - None.
   * - R9-11
     - The spare cells were outside the area budget, and their flops stand off the chains.
     - note
     - The specification gives their reason and area (340 cells, about 40 µm²). They are
       plain flops, not scan flops, so the chain check, which covers every scan flop, passes
       without an exemption, and the spare-cell check holds them to the plan.
     - ``make compact-spare-check`` and ``make compact-spare-check-bad``.
   * - R10-1
     - With the link counted once in every cycle, a pop check outside its turn could take a
       link credit in the edge in which the events still count it twice, one edge before an
       event could, and an event that arrives in the next cycle then waits a link step longer
       than under release 1.5.
     - moderate
     - The check counts the link once only while its turn is owed (link_free + (link_sent &
       force_owed) > link_pending). Outside an owed turn its test is the events' test, so it
       takes no credit earlier than before.
     - ``+test=expiry_burst`` passes at both clocks on the final form, with the same figures as
       the first form (run release-1.6). The rule outside a turn is read from the RTL, and no
       run compares the issue decisions of the two forms.
   * - R10-2
     - The case of the fault: a full link queue, links leaving every three or four cycles, and
       events that link with LOOKUPs of the check's bucket between them. Under release 1.5 the
       check's credit vanished in the edge after each link entered, the turn lapsed, and a
       LOOKUP of the bucket issued ahead of it.
     - none
     - Under release 1.6 the owed check still sees its credit in that edge, stays due, and the
       LOOKUP waits.
     - ``+test=expiry_burst``, full link queue phase in the order LLBLB: on the release 1.5 RTL
       the forced-turn check fails (expiry 98 cycles after the owed point, bound 47) at both
       clocks, on 1.6 it passes (expiry 49 cycles after the step, bound 74). ``make
       owed-turn-check-bad`` in CI. The probe of run owed-lapse finds no lapse on 1.6.
   * - R10-3
     - Can the owed test take a credit that does not exist? The free credits are link_free +
       link_sent - link_pending, since only the link that entered on the edge before is counted
       twice, one link enters per edge at most, and it cannot leave before the next edge.
     - none
     - No change. The check and an event never issue on one edge, and events still need two
       credits by their own count while the turn is owed.
     - The link queue's assertion of no push while it is full, in every simulation of the RTL.
   * - R10-4
     - The edges of the gate: the owed point, the issue of the check, and a reap check.
     - none
     - The check's test and the events' rule of leaving it the last credit start on the same
       edge, since both take force_owed. The check's credit enters link_pending on the edge on
       which force_owed falls. A reap check runs no link test.
     - Read from the RTL.
   * - R10-5
     - Does the tag credit count have the same overlap edge, so that an owed check holding the
       last tag credit loses it when a write of its group enters the buffer?
     - none
     - No change. The tag credit of a group is one counter, taken at issue and given back when
       the lookup or the write releases it, so no edge counts a credit twice.
     - ``+test=expiry_burst``, owed-turn phases of the tag group (the owed check whose group
       reads in every cycle, the SEND at the last tag credit).
   * - R10-6
     - The table Longest wait of an owed operation: tag credit by cycle 6, link credit by cycle
       6, then the due turn.
     - none
     - The table holds with the owed check's own count. It gives 27 cycles with the stated 20
       of a due turn, 25 with the derived 18, against the interface's 28.
     - ``+test=expiry_burst`` and the forced-turn bound of every testbench run.
   * - R10-7
     - Event rates and latency: does any figure stated for the event port move?
     - none
     - No. The events' test is unchanged, the check's test outside an owed turn is that of
       release 1.5, and an event of the check's bucket that used to go ahead in a lapsed cycle
       now waits within the due wait that the row Internal operations charges.
     - The testbench's rate and per-event latency checks, at both clocks (run release-1.6).
   * - R10-8
     - Older than release 1.6. The interface's row Link credits counts only the credits of
       earlier events, while pop checks that relink hold credits too, and it adds 6 cycles for
       each slot step, while a wheel that is behind can hold the link macro longer when it
       enters a slot, and a lagging walker enters slots without a slot step. An event can then
       get its credit later than the row allows.
     - moderate
     - Open. No change in this release, which changes no event rule.
     - The latency check with the issue register observed fails in the full link queue phase
       in the order LLBLB, on the release 1.5 RTL and on 1.6 alike: an event accepted one
       cycle before a slot step waits 16 cycles against its link-credit bound of 13. A trace at
       1.000 ns shows the behind wheel's entry holding the queue for 8 cycles, so one
       read-modify-write link step took 11 cycles against the row's 10 (run release-1.6).
   * - R10-9
     - Forced turns reads as five tag drains while the check waits on the window plus one
       while it is owed without a tag credit. Once the first drain gives the check its credit,
       at most four more can drain ahead of the event.
     - minor
     - Open. The bound stated is not exceeded, only loose.
     - None.
   * - R10-10
     - Wording: "outside its turn" for "while its turn is not owed", the check's link credit
       counted by its own test, and the expiry queue's room, which is part of the owed point.
     - editorial
     - The first is corrected in the specification and the interface. The others are left as
       they read.
     - None.
