###############
Protocol models
###############

Events, pop checks and reap checks race for the same tags and records, and the wheels
keep nodes of contexts that may have been cancelled, torn down or reused since. We check
these rules with two small Murphi models. The first follows the context life cycle message
by message. The second follows the pipeline cycle by cycle with every table that it reads
and writes, and it makes the issue decision of the RTL. Both are in ``model/`` and
``make model`` runs them with rumur outside CI. The runner compiles each verifier with
``-O2 -mcx16``, uses four threads and stops a run after 300 s.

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

``pdct_pipeline.m`` has one rule, the clock cycle. In each cycle it takes the inputs (an
event at the port, a slot step and ``exp_ready``), makes the issue decision of the RTL from
the registers alone and then moves every register. It holds:

* HS, the wheel unit's offer register, the stage registers TC, CR, CD, UP1, UP2 and WB, and
  the registers of the issue stage (the window stall flags of HS and of the offer, the force
  count and the registered backlog flag),
* two buckets of one way each, so two contexts with their tags and records,
* a tag write buffer per tag group, which takes creates from TC and teardowns from WB and
  drains in a cycle in which IS does not read that group,
* the retransmit wheel with two slots and a period of 3 slots, the slot lists with their next
  pointers, the filling-slot registers, the walker with detach on entry, the link queue and
  the reaper,
* the expiry queue.

The hazard window and the credit counts are derived from the stage registers and the
buffers, so they add no state. An operation holds its context bit from issue to UP1, a SEND
its tag bit in TC, an internal operation its tag bit up to WB, and a create or teardown its
tag bit until its write drains. Every credit is taken at issue and comes back as the plan
states (see Queues).

The model applies an operation's update to the record in UP1, where the RTL makes its due
and idle compares. The record write, the link request, the expiry word and the teardown tag
write take effect at WB. The read check at CR (see Checks) makes the early update exact.

Sizes
-----

Every size is cut to the smallest at which the requests on it still meet.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 22 14 14 50

   * - Item
     - RTL
     - Model
     - Why the model's size is enough
   * - Buckets
     - 512 of 4 ways
     - 2 of 1 way
     - A check of one bucket can issue beside an event of the other, and the two buckets can
       share a tag group or a bank. With one way, keys 0 and 1 race for the way of bucket 0,
       and the later SEND gets NO_SPACE.
   * - Keys
     - 2\ :sup:`60`
     - 3
     - Keys 0 and 1 hash to bucket 0 and key 2 to bucket 1.
   * - Tag write buffer, per group
     - 5
     - 2
     - A pending write and the waiting SEND's own credit fill it, so the last-credit rule
       decides whether a check may issue.
   * - Expiry queue
     - 8
     - 2
     - Two checks can be in flight at once, and both can meet on one context.
   * - Link queue
     - 16
     - 1
     - A pop check and an event with ``arm_rto`` both want the one credit.
   * - Force period
     - 16
     - 2
     - While the wheel is behind, every second event issue is followed by a forced turn.
   * - Wheel
     - 256 slots
     - 2 slots
     - With a period of 3 a deadline can be a revolution ahead, and relinks meet the slot
       being walked.
   * - Hazard window
     - 24
     - no limit
     - The window holds at most 14 entries (see Hazard window), so it never fills.

Configurations
--------------

Two armed contexts in two buckets give more states than a run may take, so the model has
two sets of events (constant ``EVENTS``). The tag group and bank of bucket 1 are constants
too (``GROUP1``, ``BANK1``), and bucket 0 has group 0 and bank 0.

.. list-table:: Configurations of the pipeline model
   :header-rows: 1
   :widths: 22 30 16 32

   * - Run
     - Events
     - Bucket 1
     - What meets
   * - ``pipeline``, ``pipeline_port_off``
     - SEND of key 0 with no flag, ``arm_rto`` or ``cancel_rto``, ACK of key 0 without
       flags, SEND of key 1 without flags
     - group 0, bank 1, reap checks only
     - Two keys of one bucket, and the checks of both buckets with the events on one tag
       group, its credits and its port.
   * - ``pipeline_bank``
     - as above
     - group 1, bank 0, reap checks only
     - Checks of bucket 1 and events of bucket 0 on one context bank. No check can issue
       beside an event.
   * - ``pipeline_timers``
     - ACK of key 0 with no flag or ``arm_rto`` (always a miss), SEND of key 2 with no flag,
       ``arm_rto`` or ``cancel_rto``
     - group 1, bank 1
     - Checks of bucket 1 beside waiting events of bucket 0, with both tag groups read in
       one cycle, and a pop check and an ACK with ``arm_rto`` on the one link credit.

Each cycle may bring an event of the run's set, a slot step and ``exp_ready``, which the
neighbor may hold low for any time. ``res_ready`` is held high. The reaper is always
enabled and sweeps both contexts after every slot step, bucket 0 first. That is the RTL's
order at two buckets of one way, where checks in a row alternate buckets.

A slot step waits until the walker has entered the current slot, and while a link on its way
from UP1 to the wheel is already due. Slots then last longer than a check and its relink,
which is the condition under which the interface specification promises an expiry in its
deadline's slot or the next (see Pop check). Without the second condition two steps can
pass during a relink, and the node then comes two slots late, as the specification allows
when slots pass faster than the wheels (rule 9).

Issue
-----

IS decides as the RTL does. The event issues unless a window entry of its bucket has its
key or may still change a tag, the operation in UP1 may write the event's bank, or its tag
or link credit is missing. The internal operation issues in any cycle in which the event
does not, unless any window entry of its bucket is valid, the operation in UP1 may write its
bank, or it lacks its expiry credit, its tag credit or (a pop check) a link credit. Outside a
forced turn it also keeps off the event's bank and leaves the event the last tag credit of
their group (for a SEND) and the last link credit (for an event that may link). The forced
turn comes after ``FORCE - 1`` event issues while the wheel is behind, and only with the
check's own credits. The event is then held.

Each candidate reads its tag group at IS. It yields the group to a pending write when it
waited on the window in the cycle before, or when a credit, the bank or (for the check) the
room rule above stalls it now. The check reads only a group that the event leaves alone, and
it also yields a pending write of its group whenever the event got its read.

Checks
======

.. list-table:: Properties
   :header-rows: 1
   :widths: 18 60 22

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
       context by an older operation in CD, UP1, UP2 or WB, and never meets a write-back in
       its bank. A tag read at IS never misses a write still buffered for its bucket.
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
     - Every queue can drain from every state (a liveness property). An event in HS issues
       after at most 14 stall cycles, however long ``exp_ready`` stays low.
     - context, pipeline
   * - Issue
     - Outside a forced turn, an event in HS never waits on what a check issued beside it
       holds. A check never reads the event's tag group in a cycle in which the event yields
       the group to the write that is all it waits for.
     - pipeline

The issue property needs a mark. The model marks every check that issues outside a forced
turn while an event waits in HS, and clears the marks when that event issues. In a cycle in
which the event does not issue, the model asks whether it would issue if the marked checks
held nothing: no window entry, no write-back in UP1, no tag or link credit and no tag write.
If it would, a check has added a wait, which the plan rules out (see Internal operations).

The pipeline model also has six cover properties, which a run must hit: a cancel then re-arm
while the node is still linked, a teardown then reuse while the node is still linked, a
relink into the slot that the walker has entered, a check issued beside a waiting event, a
forced turn, and an event that yields its tag group. ``pipeline_bank`` cannot hit the fourth,
because there every check shares the event's bank, and the runner checks that it stays
unhit. A context on both wheels (DR-14) is only in the context model, because the pipeline
model has one wheel.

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
#. A link request from WB is written by the wheel unit in a later cycle, after that cycle's
   walker step. A deadline that is "due or within the entered slot" is one at or before the
   slot count the walker has entered. Such a node goes into the slot after the entered one.
#. Every link whose slot is the filling slot joins the filling list, whether it comes from
   an arm, a relink or the lateness rule. At a slot step the filling list is written in
   front of its slot's list before the walker may enter the new slot. No merge needs the
   slot's tail.
#. An internal operation takes its expiry credit at issue and holds it until WB, even when
   it ends without an expiry word. An event with ``arm_rto`` and a pop check hold a link
   credit from issue until WB, even when they end without a link.
#. The bank rule stalls a candidate on the operation in UP1 of its bank when that operation
   may write (an internal operation, a create, or a hit of SEND, ACK or CLOSE), because
   the write itself is decided only in UP2.
#. A candidate that waited on the window in the cycle before, or that a credit, the bank or
   a full window stalls now, gives its group's tag port to a pending write for that cycle
   and reads again in the next.
#. An expiry comes at most one slot after its deadline only while every slot lasts longer
   than a check takes from its pop to its relink being written. Two slot steps during a
   relink bring the node two slots late.

Counterexamples
===============

Tag port taken from a waiting event
-----------------------------------

The ``pipeline`` run finds a fault of the rules as they stand. The plan lets a check read
its tag group whenever the event leaves that group alone (see Internal operations), and an
event that yields its group to a pending write does. A check of another bank in the same
group then reads the group in that cycle, the write that the event waits for stays in the
buffer a cycle longer, and the event waits a cycle longer. This contradicts "Taking a stall cycle
therefore never adds a wait to the event in HS" and the statement under Throughput and
latency in the interface specification that a check's wait falls only on an event that
reaches issue after it. It needs an event that takes no tag credit (any event but a SEND),
or a SEND while its group has two credits to spare. The RTL implements the rule as
written, so the RTL shows the same. The run stays in ``make model`` as a listed miss, and
``pipeline_port_off`` checks everything else on the same state space.

The run's trace has 15 cycles, and the decisive ones are below. With four threads a run
may report another trace of the same fault.

.. list-table:: Trace of ``pipeline``
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - State after the cycle
   * - 1 to 7
     - SEND of key 0 creates context 0 (bucket 0). A slot step starts a reap sweep.
   * - 8
     - The reap check of context 0 issues. ACK of key 0 enters HS and waits on it, as
       allowed for a check of its own bucket. The reap check of context 1 (bucket 1, tag
       group 0, bank 1) waits in the offer, because the event reads group 0 in every cycle.
   * - 11, 12
     - A slot step makes context 0 idle, and the check finds it idle in UP1 and tears it
       down.
   * - 14
     - The teardown's tag write enters the buffer of group 0 at WB.
   * - 15
     - The ACK yields group 0 to that write. The check of context 1 is not stalled, so it
       reads group 0 and issues, and the write does not drain. The ACK waits one more cycle.

A directed test shows it at the top-level ports with every register at its reset value
(CTRL 0x3, TICK_DIV 1, IDLE_TIMEOUT 1024, so nothing is reaped), ``res_ready`` and
``exp_ready`` high:

#. After ``ev_ready`` rises, pulse ``tick`` for one cycle. The slot step starts a reap sweep,
   which offers one check per free cycle, alternating tag groups.
#. A few cycles later, send SEND of key 0x148 (bucket 0x013, tag group 0, bank 3, no flags)
   and in the next cycle LOOKUP (opcode 0) of key 0x341, which has the same bucket.
#. The SEND returns CREATED and the LOOKUP returns MISS.

Without the sweep the LOOKUP issues three cycles after the SEND, and its result is valid 10
cycles after the edge that accepted it. The sweep must not change that, because no check may
add a wait to an event in HS. In a simulation of the RTL the LOOKUP issues five cycles after
the SEND and its result comes 12 cycles after acceptance, beyond the 11-cycle bound, for 8
of the 10 start offsets tried (0 to 9 cycles after the pulse). The check of the next bucket of group 0 reads the group while the LOOKUP
yields to the create's tag write. One cycle late, the LOOKUP then meets the create's own
write-back in bank 3 and waits once more. In the other two offsets the check in the offer
has bank 3 and keeps off. The same test without the ``tick`` pulse gives 10 cycles.

Runs with an old rule
---------------------

Each run below switches one old or weakened rule on with the constant ``BUG`` and must give
a counterexample, which shows that the checks bite. Every counterexample is also a directed
test of the testbench.

.. list-table:: Runs with an old rule
   :header-rows: 1
   :widths: 16 24 40 20

   * - Run
     - Rule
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
     - Internal operations stall like events, so only on an entry that may change a tag.
     - A SEND of key 0 on its context (a hit, or a create whose tag write has drained)
       holds no tag bit after TC, so the reap check of the context issues while the SEND is
       in CD. The check reads the record in CR while the SEND is in UP2, before its
       write-back (R2-1).
     - An internal operation waits on every window entry of its bucket
   * - ``pipeline_bug2``
     - No tag port yield after a window stall.
     - A reap check tears context 0 down after a slot step. A SEND of bucket 0 waits on the
       check and then on its teardown write, but reads tag group 0 in every cycle, so the
       write never drains and the port hangs (R2-2).
     - Rule 8
   * - ``pipeline_bug3``
     - A forced turn fires without the check's own credits.
     - Two expiry words fill the queue and ``exp_ready`` stays low. A pop check of a slot
       the slot count has left waits in the offer, so the wheel is behind. After one event
       issue the forced turn holds the next event, and the check can never issue, so the
       port hangs (R2-4).
     - The force needs the check's expiry, tag and link credits
   * - ``pipeline_bug4``
     - A link is written into its deadline's slot even when the walker has entered it.
     - A pop check finds its deadline one slot ahead and relinks. The slot count steps, the
       walker enters the deadline's slot and detaches it, and the link is written there
       afterwards. The node waits a whole revolution (R2-3).
     - Lateness rule, rule 4
   * - ``pipeline_bug5``
     - A check beside a waiting event may take its bank (run as ``pipeline_bank``).
     - SEND of key 0 waits on the reap check of its own context. The reap check of context
       1, in the same bank and the other tag group, issues beside it. When the first check
       has gone, the second is in UP1, and the event waits on its bank.
     - The check keeps off the event's bank
   * - ``pipeline_bug6``
     - A check beside a waiting event may take its last link credit (run as
       ``pipeline_timers``).
     - Key 2 creates context 1 with ``arm_rto``. ACK of key 0 with ``arm_rto`` waits on an
       earlier ACK of key 0 in the window, and the pop check of context 1 issues beside it
       with the only link credit. When the earlier ACK leaves UP1, the event waits on that
       credit.
     - The check leaves the event its last link credit

The last-tag-credit rule has no counterexample at these sizes. A check can read a shared tag
group only while the event yields it to a pending write, and every credit then held is given
back by the time the event's own wait ends. The rule is in the model but is not shown to
bite, so it has no run.

What the models leave out
=========================

The context model leaves out the pipeline and its timing, the queues of events, results and
expiries (an op is taken and answered at once), slots and real deadlines, the PSN window,
the retry count and ``MAX_RETRY``, and a bucket without a free way (two keys never fill two
ways). Its generation has one bit.

The pipeline model leaves out the following:

* more than one way per bucket, so a create never chooses among free ways, and more than two
  buckets,
* two armed contexts in one run. ``pipeline_timers`` has only key 2's context, and a run with
  the timers of keys 0 and 2 had passed 18 million states after 430 s,
* the close-wait wheel and CLOSE, so teardown comes only from the reaper and DR-14 (the
  read-modify-write of a link row shared by both wheels) is not covered,
* generations and stale-drop counting, results (``res_ready`` is held high), the PSN window
  and the retry count,
* the skid buffer, since HS takes an event straight from the port,
* a walker more than one slot behind the slot count, and slot steps while a due link is in
  flight (see Configurations),
* the pop queue and the sharing of the slot and link macro ports in the wheel unit, so a
  link write, a detach and an offer can all happen in one cycle,
* the tag group select at TC, because a tag read is taken from the table at issue, and a full
  window,
* the cycle after WB in which the RTL still counts a link credit as pending, so the model
  gives the credit back one cycle early,
* ``reap_enable`` cleared and a change of a period register while timers are linked,
* a liveness property over all queues, which kept an earlier and smaller pipeline model
  running past 200 s, so the deadlock check of the pipeline model is the bound on the wait
  in HS.

Runs
====

The figures below are from ``make model`` on 2026-12-20 with four threads. The whole run
takes about ten minutes. A run whose verdict differs from the table's, or which times
out, makes ``make model`` fail, so ``make model`` fails on ``pipeline`` until the tag port
rule or the plan's claim changes.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 14 16 10 38

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``context``
     - 596,176
     - 7,434,256
     - 21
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
     - 14,147
     - 32,633
     - 1
     - check takes the tag port from a write the event waits for (listed miss)
   * - ``pipeline_port_off``
     - 3,642,010
     - 19,536,908
     - 101
     - pass, all six covers hit
   * - ``pipeline_bank``
     - 3,330,914
     - 17,532,882
     - 93
     - pass, five covers hit
   * - ``pipeline_timers``
     - 5,408,208
     - 26,993,612
     - 146
     - pass, all six covers hit
   * - ``pipeline_bug1``
     - 1,060
     - 1,245
     - 0
     - context read passes an older write
   * - ``pipeline_bug2``
     - 163,296
     - 495,807
     - 3
     - event port hangs
   * - ``pipeline_bug3``
     - 2,963,291
     - 14,688,195
     - 84
     - event port hangs
   * - ``pipeline_bug4``
     - 1,398,252
     - 5,840,257
     - 34
     - no expiry a revolution late
   * - ``pipeline_bug5``
     - 111,801
     - 353,190
     - 2
     - event waits on a check issued beside it
   * - ``pipeline_bug6``
     - 180,098
     - 455,297
     - 3
     - event waits on a check issued beside it

The state counts of a run that finds a counterexample vary from run to run, because the
four threads race to the first error.
