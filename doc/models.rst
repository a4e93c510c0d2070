###############
Protocol models
###############

Events, pop checks and reap checks race for the same tags and records, and the wheels
keep nodes of contexts that may have been cancelled, torn down or reused since. We check
these rules with two small Murphi models before the RTL of the window, the wheels and the
reaper is written. The first follows the context life cycle message by message. The second
follows the pipeline cycle by cycle with every table that it reads and writes. Both are in
``model/`` and ``make model`` runs them with rumur outside CI. The runner compiles each
verifier with ``-O2 -mcx16``, uses four threads and stops a run after 300 s.

Context life cycle model
========================

``pdct_context.m`` has two keys in one bucket of two ways, both wheels and the reaper. The
engine takes one op at a time and finishes it before the next, so this model says what the
rules are, not when they are applied. The messages are these:

.. list-table:: Messages of the context model
   :header-rows: 1
   :widths: 25 25 50

   * - Message
     - From, to
     - Content
   * - Event
     - neighbor, engine
     - key, opcode (SEND, ACK, CLOSE) and one flag (none, arm_rto, cancel_rto)
   * - Result
     - engine, neighbor
     - status, way and generation, checked against what the key saw before
   * - Link request
     - engine, wheel
     - wheel, way and link generation, in a queue of two
   * - Pop check
     - walker, engine
     - wheel, way and the node's link generation
   * - Reap check
     - reaper, engine
     - way

Time is abstract. An armed deadline passes at any moment, and a live context goes idle at
any moment. The walker pops any node of either wheel, which covers every slot order. A pop
check of a context whose link flag is clear, and a link request for a context that already
has a node on that wheel, are messages that no state expects, so each is an error.

Pipeline model
==============

``pdct_pipeline.m`` has one rule, the clock cycle. In each cycle it takes the inputs
(an event of either key, a slot step, ``exp_ready`` and a reap offer) and moves every
register as the plan does. It holds:

* the event port register, the HS candidate, the stage registers TC, CR, CD, UP and WB,
  and the hazard window, which is the ops in TC to WB and the tag write buffer,
* one bucket of two ways, so every op meets every other op on its tag group and its
  context bank,
* a two-entry tag write buffer and the registered stall flag that gives the tag port to a
  pending write,
* the retransmit wheel with two slots and a period of 3 slots, the slot lists with their
  next pointers, the filling-slot registers, the walker with detach on entry, the link
  queue and the reaper,
* a one-entry expiry queue with the expiry credit reserved at HS.

The stalls are those of the plan at the second review with the fixes of R2-1 to R2-4: same
key, a tag change or an entry without its TC outcome for events, any window entry for
internal ops, an op of the same bank in CD, and the expiry and link credits. A waiting event
replaces an internal op that stalled at IS. The neighbor may hold ``exp_ready`` low only
while its own event waits at the port, which is the case in which a neighbor sends a
retransmission before it takes the next expiry.

The deadline and the last-active time are kept relative to the slot count and shift at
each slot step. The first keeps the state space small, and the second is exact because the
model never needs more than the due and idle tests and the slot of a deadline.

Checks
======

.. list-table:: Properties
   :header-rows: 1
   :widths: 20 55 25

   * - Class
     - Property
     - Model
   * - Ownership
     - No two valid tags hold one key, with buffered tag writes applied. A link flag is set
       exactly when one node of the context exists (in a slot list, the filling list, the
       walked chain, the link queue, the offer or the pipeline). No context gets a second
       node on one wheel.
     - both
   * - Data
     - A hit reads the record that its key created. A HIT result carries the generation of
       the key's last CREATED result. A context read in CR never passes a write of the same
       context by an older op in CD, UP or WB. An event's tag read already holds every
       older tag write.
     - both (the read checks in the pipeline model)
   * - Timers
     - An armed timer always has a node. An expiry never comes before its deadline and
       never for a torn-down context.
     - both
   * - Order
     - A node in a slot list is popped at most one slot after its deadline, so no expiry is
       a revolution late.
     - pipeline
   * - Deadlock
     - Every queue can drain from every state (a liveness property). An event at the port
       issues within 12 cycles.
     - context, pipeline

The pipeline model also has three cover properties, which the run must hit: a cancel then
re-arm while the node is still linked, a teardown then reuse while the node is still linked,
and a relink into the slot that the walker has entered. A context on both wheels (DR-14) is
only in the context model, because the pipeline model has one wheel.

Rules decided by the models
===========================

The plan left the following open. Each is a rule of the specification.

#. A relink carries the record's generation, not the node's. The link generation only
   decides whether a dropped node is counted as stale, and no other behaviour depends on
   it. The context model runs with a one-bit generation and still passes, so the wrap of
   the 8-bit generation is harmless.
#. Only a teardown changes the generation. A cancel, a re-arm, a create and a pop check
   keep it, so a key sees the same generation from its CREATED result until the context is
   torn down.
#. The walker reads a node's next pointer when it offers the node, before the node's pop
   check can relink it and overwrite that pointer.
#. A link request from UP is written by the wheel unit in a later cycle, after that cycle's
   walker step. A deadline that is "due or within the entered slot" is one at or before the
   slot count the walker has entered. Such a node goes into the slot after the entered one.
#. Every link whose slot is the filling slot joins the filling list, whether it comes from
   an arm, a relink or the lateness rule. At a slot step the filling list is written in
   front of its slot's list before the walker may enter the new slot. No merge needs the
   slot's tail.
#. An internal op holds its expiry credit until WB, even when it ends without an expiry
   word. The model reserves it when HS chooses the op. The RTL takes it at issue, because
   there the op never enters HS. An event with ``arm_rto`` and a pop check hold a link
   credit from IS until their link is written.
#. The bank rule stalls the candidate on any op of its bank in CD, whether or not that op
   will write, because the write is decided only in UP.
#. After a stalled cycle with a tag write pending in its group, the write takes the tag port
   for one cycle. The candidate neither reads nor issues in that cycle and reads again in the
   next.

Counterexamples
===============

With the plan's rules and the fixes of R2-1 to R2-4 neither model finds a fault. Each run
below switches one old rule back on with the constant ``BUG`` and must give a
counterexample, which shows that the checks bite. Every counterexample is also a directed
test of the testbench.

.. list-table:: Runs with an old rule
   :header-rows: 1
   :widths: 16 24 40 20

   * - Run
     - Old rule
     - Counterexample
     - Answered by
   * - ``context_bug1``
     - Cancel adds one to the generation, and a pop drops a node whose generation differs
       (DR-1).
     - Key 0 creates its context, then sends SEND with ``cancel_rto``. Its next HIT carries
       a generation that it never saw created. Had the neighbor accepted that, a re-arm
       would keep the old node, whose pop drops it as stale, and the armed timer would have
       no node.
     - DR-1, rule 2
   * - ``context_bug2``
     - Cancel clears the link flag (DR-1).
     - Key 0 creates its context with ``arm_rto``, then cancels. The link flag is clear
       while the node is still queued for the wheel, so a re-arm would link a second node
       of the context and overwrite its one next pointer.
     - DR-1, only the pop check clears the flag
   * - ``pipeline_bug1``
     - Internal ops stall like events, so only on a tag change or a missing TC outcome.
     - Key 0 creates its context and later hits it. Two cycles after the hit issued, with
       the hit in CR, a reap check of the same context issues. It reads the record in CR
       while the hit is in UP, so it would tear the context down from the old record
       (R2-1).
     - Internal op stalls on any window entry of its bucket
   * - ``pipeline_bug2``
     - The tag port is never given to a pending write.
     - Key 0 creates its context and its next event, also for key 0, follows at once. The
       second event stalls at IS on the first one's entry and reads tag group 0 in every
       cycle, so the create's tag write never drains and the port hangs (R2-2).
     - Rule 8
   * - ``pipeline_bug3``
     - The internal op is chosen at HS without an expiry credit and is not replaced.
     - In a cycle without an event, HS chooses a reap check, which stalls at IS behind a
       create of its bucket. The event that arrives next is not let past it, waits for the
       create, then for the reap check's own window entry, and has not issued after 8
       cycles. This is the shortest counterexample. With the expiry queue full and
       ``exp_ready`` held low for the event, the wait has no end (R2-4).
     - Credit reserved at HS, event replaces a stalled internal op (in the RTL the op
       never holds HS)
   * - ``pipeline_bug4``
     - A link is written into its deadline's slot even when the walker has entered it.
     - A pop check finds its deadline one slot ahead and relinks. The slot count steps, the
       walker enters the deadline's slot and detaches it, and the link is written there
       afterwards. The node waits a whole revolution (R2-3).
     - Lateness rule, rule 4

What the models leave out
=========================

The context model leaves out the pipeline and its timing, the queues of events, results and
expiries (an op is taken and answered at once), slots and real deadlines, the PSN window,
the retry count and ``MAX_RETRY``, and a bucket without a free way (two keys never fill two
ways). Its generation has one bit.

The pipeline model leaves out the following:

* a second bucket, so bank conflicts and tag port use between buckets are not covered,
* the close-wait wheel and CLOSE, so teardown comes only from the reaper and DR-14 (the
  read-modify-write of a link row shared by both wheels) is not covered,
* generations and stale-drop counting, results (``res_ready`` is held high), MISS and
  NO_SPACE ops (they change nothing and are not issued in the model), and flags on key 1,
* a walker more than one slot behind the slot count (a slot step waits until the walker has
  entered the current slot),
* the forced share of one cycle in 16 for internal ops, and a full window (the window never
  holds more than seven entries here),
* the sharing of the slot and link macro ports in the wheel unit, so a link write, a detach
  and an offer can all happen in one cycle,
* a change of a period register while timers are linked,
* the issue arbitration of the RTL. The model loads an internal op into HS with its expiry
  credit and lets a waiting event replace it. The RTL checks the op at IS straight from the
  offer register beside the event and gives it only the cycles that the event does not take.
  The model's tag write buffer has two entries and its expiry queue one, against five and
  eight in the RTL,
* a liveness property over all queues. With it the pipeline run had not finished after
  200 s, most of them in the liveness proof, so the deadlock check of the pipeline model is
  the bound on the event port.

WB's effects other than the tag write (record, link request and expiry word) are applied in
UP. The credits for them are held from HS or IS, so the cycle in which they are pushed does
not change what can issue.

Runs
====

The figures below are from ``make model`` on 2026-12-20 with four threads. The whole run
takes about three minutes. A run whose verdict differs from the table's, or which times
out, makes ``make model`` fail.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``context``
     - 596,176
     - 7,434,256
     - 23
     - pass
   * - ``context_bug1``
     - 10
     - 19
     - 0
     - hit on another incarnation
   * - ``context_bug2``
     - 15
     - 38
     - 0
     - link flag set exactly when one node exists
   * - ``pipeline``
     - 7,672,718
     - 36,511,304
     - 137
     - pass, all three covers hit
   * - ``pipeline_bug1``
     - 27,143
     - 71,576
     - 0
     - context read passes an older write
   * - ``pipeline_bug2``
     - 2,917
     - 5,878
     - 0
     - event port hangs
   * - ``pipeline_bug3``
     - 69,085
     - 164,223
     - 0
     - event port hangs
   * - ``pipeline_bug4``
     - 561,116
     - 1,760,355
     - 6
     - no expiry a revolution late
