###############
Protocol models
###############

Events, pop checks and reap checks race for the same tags and records, and the wheels
keep nodes of contexts that may have been cancelled, torn down or reused since. We check
these rules with two small Murphi models. The first follows the context life cycle message
by message. The second follows the pipeline cycle by cycle with every table that it reads
and writes, and it makes the issue decision of the RTL of release 1.2 with the plan's backlog
flag. A constant switches it back to the issue rules of release 1.1 or 1.0. Both are in ``model/``
and ``make model`` runs them with rumur outside CI. The runner compiles each verifier with
``-O2 -mcx16``, uses four threads and stops a run after 900 s. It gives rumur a large first
state table (``--set-capacity``), because growing the default one cost the longest runs about
a tenth of their time.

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
     - Keys 0 and 1 hash to bucket 0 and key 2 to bucket 1. One set of events adds
       LOOKUPs of outside keys (see Configurations).
   * - Tag write buffer, per group
     - 5
     - 2, and 3 in ``pipeline_port``, ``pipeline_port_14`` and ``pipeline_port_once``
     - A pending write and the waiting SEND's own credit fill two, so the last-credit rule
       decides whether a check may issue. With three, two checks can hold credits of the
       group beside a pending write.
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
four sets of events (constant ``EVENTS``). The tag group and bank of bucket 1 are constants
too (``GROUP1``, ``BANK1``), and bucket 0 has group 0 and bank 0.

.. list-table:: Configurations of the pipeline model
   :header-rows: 1
   :widths: 22 30 16 32

   * - Runs
     - Events
     - Bucket 1
     - What meets
   * - ``pipeline``, ``pipeline_port_never``, ``pipeline_backlog``,
       ``pipeline_backlog_entry``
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
   * - ``pipeline_timers``, ``pipeline_timers_credits``, ``pipeline_timers_credits_1_0``
     - ACK of key 0 with no flag or ``arm_rto`` (always a miss), SEND of key 2 with no flag,
       ``arm_rto`` or ``cancel_rto``
     - group 1, bank 1
     - Checks of bucket 1 beside waiting events of bucket 0, with both tag groups read in
       one cycle, and a pop check and an ACK with ``arm_rto`` on the one link credit.
   * - ``pipeline_port``, ``pipeline_port_14``, ``pipeline_port_once``,
       ``pipeline_port_credits``
     - SEND and ACK of key 0 without flags, SEND of key 2 with ``arm_rto``
     - group 0, bank 1
     - A create in bucket 0 with an ACK behind it, and the pop and reap checks of bucket 1
       on the same tag group. ``pipeline_port_credits`` has two tag credits a group, so a
       SEND of key 0 can need the last one while a check of bucket 1 is forced.
   * - ``pipeline_lookups``, ``pipeline_lookups_1_1``, ``pipeline_bug9``
     - SEND of key 0 without flags, SEND of key 2 with ``arm_rto``, LOOKUP of an outside
       key
     - group 0, bank 1
     - The creates of keys 0 and 2 hold both tag credits of group 0 while LOOKUPs read the
       group in every cycle, and a check of either bucket is owed a turn.

A LOOKUP of an outside key stands for a new key of tag group 0 in a bucket and a bank that
nothing else uses. It misses, writes nothing and holds no credit, so it never waits on the
window, a bank or a credit, and it leaves nothing in the pipeline after issue. A stream of
them reads group 0 in every cycle, which two keys of one bucket cannot do, since each waits
five cycles behind its own previous event.

Each cycle may bring an event of the run's set, a slot step and ``exp_ready``, which the
neighbor may hold low for any time. ``res_ready`` is held high. The reaper is always
enabled and sweeps both contexts after every slot step, bucket 0 first. That is the RTL's
order at two buckets of one way, where checks in a row alternate buckets.

A slot step waits until the walker has entered the current slot, and while a link on its way
from UP1 to the wheel is already due. Without the second condition two steps can pass during
a relink, and the node then comes two slots late, as the specification allows when slots
pass faster than the wheels (rule 9). The walker enters as soon as it has read its chain, so
a slot can pass while a pop check of it still waits in the offer register. That check is
then late.

Walker and link queue
---------------------

The walker wants to enter when it has read its chain to the end and the slot count is ahead
of the slot it entered last, whatever the offer register holds. An entry takes no time in
the model. The slot counts as entered in the cycle in which the entry starts, and its list
is detached in that cycle. A link queued at WB is written in the next cycle, after that
cycle's walker step, so a link that meets a wanted entry goes after it and sees the slot
entered, and no commit meets an entry in progress. This is the RTL's order, where the link
queue waits only in a cycle in which a walker is idle, has read its chain and is behind, and
a commit waits while an entry is in progress. Because neither step takes time, the model
cannot show the turns that entries and links take when slots pass faster than the walker.

Issue
-----

IS decides as the RTL does. The event issues unless a window entry of its bucket has its
key or may still change a tag, the operation in UP1 may write the event's bank, its tag or
link credit is missing, or a forced turn holds it. The internal operation issues in any
cycle in which the event does not, unless any window entry of its bucket is valid, the
operation in UP1 may write its bank, or it lacks its expiry credit, its tag credit or (a pop
check) a link credit. Outside a forced turn it also keeps off the event's bank and leaves the
event the last tag credit of their group (for a SEND) and the last link credit (for an event
that may link).

A forced turn is owed after ``FORCE - 1`` event issues while the wheel is behind, from the
first cycle in which the check has its expiry credit. It is due while the check also has its
tag credit and (a pop check) a link credit. A due turn holds the event only in a cycle in
which the check meets no bank conflict of its own and did not wait on the window in the
cycle before. While the turn is due and the check waited on the window in the cycle before,
an event of the check's tag group gives its group to a pending tag write.

The constant ``RULES`` selects the rest of the forced turn. With 12, the default, the model
has the rules of release 1.2, in which an owed turn keeps what its check needs until the
check has issued:

#. An event that may link leaves a pop check the last link credit, and a SEND of the check's
   tag group leaves it the last tag credit of that group. Such an event waits at IS.
#. While the check has no tag credit, an event of its tag group gives the group to a pending
   tag write, so that the write drains and a credit comes back.
#. An event of the check's bucket waits at IS for as long as the turn is due.

No event can then take a credit that the check holds, and every credit that it lacks comes
back within a few cycles (see Wait of an owed check). The turn therefore comes due and stays
due until the check issues. In the RTL a link that enters the queue also holds a second
credit for one edge against the events, which the model leaves out. An owed check's own test
counts that link once, as the model does (*Crimson-PDCT specification*, section Internal
operations). An event held only for a credit still reads its tag group, as in the RTL, unless
the second rule applies.

With ``RULES`` set to 11 the model has the rules of release 1.1. The first rule then holds
only while the turn is due, and the second not at all, so a check whose tag group has no
credit waits until a write of the group drains. Events of the group that read it in every
cycle keep the turn from coming due for as long as they last (R5-2). With 10 the model has
the rules of release 1.0. An event of the check's bucket then waits only while the turn is
due and the check waited on the window in the cycle before, and the check keeps no credit.
``pipeline_lookups_1_1`` runs with 11 and ``pipeline_timers_credits_1_0`` with 10.

The third rule changes no issue decision of the model by itself. In a cycle of a due turn
in which the check did not wait on the window before, either the force holds the event or
the check meets a bank conflict, which an event of its bucket meets too. What 1.1 fixed is
that an event can no longer take a due turn's credit, and what 1.2 fixes is that an owed turn
comes due.

The wheel is behind while the walker has not entered the current slot and still has a
chain, or while the offer register holds a late pop check. That is the plan's backlog (see
Forced share). The RTL does not know the slot of each node. A wheel that holds a node (in
its chain or the offer register) when the slot count leaves its slot stays behind until it
holds none, and ``pipeline_backlog`` runs with that flag (constant ``BEHIND`` set to 2).
``pipeline_backlog_entry`` keeps the flag that the RTL had before, set only until the walker
enters the current slot (``BEHIND`` set to 1).

In every configuration only one context arms a timer, so the wheel never holds more than one
node. The RTL's flag then agrees with the plan's in every state, and ``pipeline_backlog``
reaches exactly the states of ``pipeline``. The cycles in which the RTL counts a wheel as
behind longer than the plan does (the next slot's nodes after a late check has issued) need
two armed contexts, which no run has.

Each candidate reads its tag group at IS. It yields the group to a pending write when it
waited on the window in the cycle before, when a credit, the bank or (for the check) the room
rule above stalls it now, or (for the event) when a forced check of its group waits. The
check reads only a group that the event leaves alone, and it also yields a pending write of
its group whenever the event got its read.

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
       after at most ``BUFFER + 12`` stall cycles (see Longest event wait), however long
       ``exp_ready`` stays low.
     - context, pipeline
   * - Issue
     - Outside a forced turn, an event in HS never waits on what a check issued beside it
       holds. A check that reads the tag group which the waiting event gave up holds a
       pending write of that group back by one cycle at most, and checks in a row hold it
       back by ``BUFFER - 1`` cycles at most (two in the model, four in the RTL).
     - pipeline
   * - Forced turn
     - A forced turn holds an event that could otherwise issue for at most two cycles. A
       check that has its credits and a due turn, or is a late pop check, issues within 15
       such cycles. A check whose turn is owed issues within ``TURN + 7`` cycles of the
       owed point, 22 in the model (see Wait of an owed check).
     - pipeline

The issue property needs a mark. The model marks every check that issues outside a forced
turn while an event waits in HS, and clears the marks when that event issues. In a cycle in
which the event does not issue, the model asks whether it would issue if the marked checks
held nothing: no window entry, no write-back in UP1, no tag or link credit and no tag write.
If it would, a check has added a wait, which the plan rules out (see Internal operations).
For the tag port the model counts the cycles in which the event gives up its group while it
waits for a buffered write of its bucket and the check reads that group. The count starts
again when the group drains or the event issues, and the check in the offer register is
marked once it has taken such a cycle. A second cycle of one check, or more than
``BUFFER - 1`` cycles before the group drains, breaks the plan's statement. The tag credits
give that bound, because a pending write holds one credit and every check that issues holds
another until WB. Two runs keep earlier statements, which must fail (constant
``PORT_CHECK``). ``pipeline_port_once`` allows one such cycle in all, and
``pipeline_port_never`` none while the write is all the event waits for. The mark of a check
that took a cycle has not yet been seen to fail, because no run with an old rule lets a
check read its group again while the write is pending.

The hold of a forced turn is counted only in cycles in which the event would otherwise
issue. A cycle in which the event gives its group to a pending write because the forced
check waits is not counted, since the check yields the port too and the write drains in that
cycle. That is the plan's one cycle for each tag write that drains ahead of the event. An
event of the check's bucket that waits for the check waits on the window, as the interface
specification states under Throughput and latency, and only the bound on stall cycles
applies to it. The same holds for an event that leaves the check its last credit. The bound
of 15 cycles for a check with a due turn is tight. The model finds a check that waits 14
such cycles: it waits out the window of its bucket, then ``FORCE - 1`` event issues, then the
window again. Cycles without the check's credits are not counted in this bound, because the
turn is not due then. The bound of an owed turn counts them. ``pipeline_timers`` and ``pipeline_bug8`` count only
while the forced turn stays due, which is the plan's own claim (constant ``TURN_CHECK``).

The pipeline model also has eight cover properties, which a run must hit: a cancel then
re-arm while the node is still linked, a teardown then reuse while the node is still linked,
a relink into the slot that the walker has entered, a check issued beside a waiting event, a
forced turn, an event that waits for a forced check of its bucket, an event that would issue
but leaves a forced check its last credit, and an event that yields its tag group. A run
that cannot reach a cover names it, and the runner checks that it stays unhit:

* ``pipeline_bank`` cannot hit the fourth, because there every check shares the event's
  bank.
* ``pipeline_port`` and ``pipeline_port_credits`` cannot hit the first two, because key 0
  never arms a timer and key 2 never cancels or loses its context while its node is linked.
* ``pipeline_lookups`` cannot hit the first two for the same reason, nor the fourth. All its
  operations share tag group 0, so a check reads the group beside a waiting event only while
  the event gives it to a pending write. A waiting SEND then needs the group's other credit,
  which a check outside a forced turn leaves it, and a LOOKUP gives the group away only
  while the check has to wait as well.
* ``pipeline_port`` and ``pipeline_bank`` cannot hit the seventh. The tag credit is at stake
  only with two credits a group, because a forced check waits on every window entry of its
  bucket, so that bucket holds at most one credit, and an event that is otherwise ready
  holds none of its own bucket's. ``pipeline_port`` has three, and in ``pipeline_bank`` no
  event shares a tag group with bucket 1. ``pipeline`` and ``pipeline_backlog`` reach the
  cover only on the rules of 1.2. A pop check of context 0 is owed its turn but waits for
  the link credit, so the turn is not due, and a SEND of bucket 0 leaves it the last tag
  credit of group 0.

A context on both wheels (DR-14) is only in the context model, because the pipeline model
has one wheel.

Longest event wait
------------------

The bound on the stall cycles of an event in HS follows from the issue rules. The longest
wait comes behind a forced reap check that tears its context down, and it needs a check of
another bucket of the same tag group after it. In the run below (``pipeline_port``, three
tag credits a group) an ACK of key 0 reaches HS in the cycle in which a SEND of key 0
issues (cycle 0). The reap check of context 0 waits in the offer register and its forced
turn is due.

.. list-table:: Longest wait of an event in HS, three tag credits a group
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What the ACK waits on
   * - 1
     - The SEND is in TC. The reap check meets it in the window in its first forced cycle,
       and the force holds the ACK.
   * - 2 to 4
     - The SEND is in CR, CD and UP1. The check waits on it, and the ACK waits for the check
       of its bucket.
   * - 5
     - The SEND has left UP1, but the check waited on the window in cycle 4 and may not
       issue yet.
   * - 6
     - The check issues in its forced turn.
   * - 7 to 12
     - The check is in TC to WB. It tears context 0 down and its tag write enters the buffer
       of group 0 at WB.
   * - 13 and 14
     - The ACK gives group 0 to the write. The pop check of context 1 reads the group and
       issues, then the reap check of context 1 reads it and meets the pop check.
   * - 15
     - The write drains, and the ACK issues in cycle 16.

The wait is 6 cycles up to the check's issue, 6 more until its tag write is buffered, one
cycle for each check in a row that reads the group (one less than the tag credits of a
group, because the write holds one) and one for the drain, so ``BUFFER + 12`` cycles in all.
That is 14 at two credits and 15 at three, and the model's bound (constant ``WAIT``) is
derived from ``BUFFER`` in this way. Every step is allowed by the interface specification
(Throughput and latency) and the plan (Issue rules and Internal operations). The earlier
bound of 14 was set with two credits, where only one check can hold the write back.
``pipeline_port`` passes with 15 and ``pipeline_port_14`` fails with 14, on the rules of both
releases. At the RTL's five credits a group the same sequence gives 17 cycles, which has not
been simulated.

Wait of an owed check
---------------------

From the owed point the check keeps every credit that it has or gets back, so its wait is
the time until its last missing credit comes back plus the wait of a due turn. We count
cycles from the first cycle in which the turn is owed (cycle 0), at the model's sizes of two
tag credits a group, one link credit and six stages from TC to WB.

.. list-table:: Wait of an owed check in the model
   :header-rows: 1
   :widths: 18 82

   * - Credit
     - Back by
   * - Tag
     - Cycle 6. A pending write of the check's group drains in cycle 0, because the events
       of the group give the port to it and the check, which has no credit, does not read.
       Otherwise both credits are held in the pipeline. An internal operation issued at
       least two cycles before the owed point, because the force count needs an event issue
       after it, so it is in CR at the latest. It reaches WB in cycle 4, where a teardown
       puts its write into the buffer, and the write drains in cycle 5.
   * - Link (pop check)
     - Cycle 7. The one credit may be held by an event with ``arm_rto`` that issued in
       cycle -1, the issue that made the turn owed. It is at WB in cycle 5, and its link
       is written in cycle 6.

The turn is due from cycle 7 at the latest and then waits at most 14 cycles (see Checks),
so the check issues by cycle 21. That is 7 + 14 = 21 waiting cycles, and the model's bound
(constant ``OWED``, one more) is derived from ``TURN`` in this way. The specification
(Internal operations) derives the RTL's bound in the same way, from five tag credits a group,
a link queue of 16 whose oldest link leaves within one link step, and the 20 cycles of a due
turn.

Murphi states the bound at the model's size, but the count of owed cycles is state of its
own and adds about a fifth to the states of a run. ``pipeline_timers_credits`` and
``pipeline_timers_credits_1_0`` are the largest runs already, so they leave the count
at zero (constant ``OWED_CHECK`` set to 0) and check what they checked before.
``pipeline_timers`` has the same events and checks the bound, and every other run on the
rules of 1.2 checks it too.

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

No run on the issue rules of release 1.2 finds a fault. Six runs keep a rule, a bound or a
claim that has since changed, and each must give its counterexample. With four threads a
run may report another trace of the same fault.

Owed turn that never comes due
------------------------------

``pipeline_lookups_1_1`` runs on the rules of release 1.1 and finds a check whose turn is
owed but never comes due while LOOKUPs of its tag group issue in every cycle (R5-2). The
check has no tag credit, because both writes of its group are pending, and a write drains
only in a cycle in which nothing reads the group. In 1.1 nothing makes the LOOKUPs give the
group up, so the turn waits for as long as they come. In the trace below the expiry queue
stays empty, and bucket 1 has tag group 0 and bank 1, so every operation reads group 0 and
the LOOKUPs meet no bank.

.. list-table:: Trace of ``pipeline_lookups_1_1``
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - 1 to 4
     - A slot step starts a reaper sweep. The reap check of context 0 issues in cycle 4,
       and that of context 1 takes the offer register.
   * - 5, 6
     - SEND of key 2 with ``arm_rto`` issues and creates context 1. Its tag write enters the
       buffer of group 0 in cycle 6, and its node is linked at WB.
   * - 6 to 10
     - A LOOKUP issues in every cycle. The reap check of context 1 waits on the create in
       the window and then finds group 0 read by the LOOKUP in every cycle.
   * - 11, 12
     - SEND of key 0 issues and creates context 0. Its write joins the first, so both
       credits of group 0 are held by pending writes.
   * - 13 to 15
     - The slot count steps, the walker enters the slot of context 1's node and keeps its
       pop check in the chain behind the reap check, and the count steps again. The wheel
       is behind.
   * - 16, 17
     - A LOOKUP issues while the wheel is behind, which brings the force count to
       ``FORCE - 1``.
   * - 18 to 36
     - The turn is owed from cycle 18, since the reap check has its expiry credit. It has
       no tag credit, so it is not due and holds no event, and a LOOKUP issues and reads
       group 0 in every cycle.
   * - 37 to 39
     - The port falls quiet after the LOOKUP of cycle 37. The write of context 1 drains in
       cycle 38 and the turn is due in cycle 39, its 22nd cycle since it was owed, which
       breaks the bound.

On the rules of 1.2 the LOOKUP of cycle 18 gives group 0 to the pending write, which drains
in that cycle, and the turn is due from cycle 19. ``pipeline_lookups`` passes with every
cover that it can reach hit, and ``pipeline_bug9`` shows that the yield, not the keeping of
credits, is what ends the wait.

At the ports the same needs the five credits of a group held by pending writes, for example
five creates of one tag group in other buckets with a LOOKUP in every cycle between them.
The LOOKUPs are of keys of that group in banks that no create writes back, so they never
wait. A timer node of the group whose slot the slot count has left then has its turn owed
after 15 more LOOKUPs, and with ``ev_valid`` held high the 1.1 RTL sends no expiry until the
LOOKUPs stop. The owed-turn phase of ``+test=expiry_burst`` does this, and on the 1.1 RTL the
check's expiry came 232 cycles after its owed point, against a bound of 47.

Forced check that loses its credits
-----------------------------------

``pipeline_timers_credits_1_0`` runs on the rules of release 1.0 and finds a late pop check
that never issues although the wheel stays behind (R4-7). In 1.0 the turn is due only while
the check has its expiry, tag and link credits, and events of its bucket wait for it only
while the turn is due. An event of another bucket that issues while the check waits on the
window can take the last credit that the check needs. The turn then lapses, an event of the
check's bucket issues, and when the credit comes back the check meets the window again. In
the model (keys 0 and 2 in buckets 0 and 1, one link credit) the trace is short:

#. SEND of key 2 with ``arm_rto`` creates context 1. The node's pop check is offered as the
   slot count leaves its slot (cycle 11), and two more SENDs of key 2 make the turn due
   (cycle 18).
#. The forced check meets the last SEND in the window and waits (cycles 19 to 22).
#. ACK of key 0 with ``arm_rto`` issues in cycle 23, because bucket 0 is not held, and takes
   the only link credit. The turn is no longer due.
#. SEND of key 2 issues in cycle 29, since nothing holds bucket 1 now. The credit is back in
   cycle 30, the check meets that SEND, and the round from step 2 repeats for ever.

From the rules of 1.1 on the ACK in step 3 waits at IS, because the turn is due and the ACK would
take the check's last link credit. The check issues in cycle 24, and
``pipeline_timers_credits`` passes with every cover hit. ``pipeline_port_credits`` shows the
same rule for the last tag credit of a group, where a SEND of key 0 waits for a forced check
of bucket 1. On the rules of 1.0 that configuration passes too, so at the model's sizes
only the link credit shows the fault.

In the RTL the same needs the link queue full, for example during a burst of CLOSE events on
contexts whose retransmit node is linked, which links at about one in three cycles. At the
ports a testbench would keep such a burst going while the wheel is behind with more nodes in
one slot than its pop queue holds, and put a LOOKUP of the bucket of the node at the head of
the offer register right behind each CLOSE. The tag credits of a group can play the same part
with a SEND in front of each LOOKUP. Covered by the forced-turn credit phase of
``+test=expiry_burst``.

Earlier rules and claims
------------------------

Event wait of 15 cycles
~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_port_14`` keeps the earlier bound of 14 stall cycles for an event in HS with three
tag credits a group (``WAIT`` set to 15), and finds the wait of 15 cycles that the table
under Longest event wait shows. In the model's numbering the SEND of key 0 issues in cycle
14, after SENDs of keys 2 and 0 have created contexts 1 and 0 (cycles 3 and 8) and the slot
count has left the slot of context 1's node (cycle 12). The ACK stalls from cycle 15 to cycle
29. The trace is the same on the rules of both releases, because the ACK is of the forced
check's bucket and waits for the check under either. Not yet covered by a test.

Backlog flag dropped at slot entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_backlog_entry`` runs with the backlog flag that the RTL had before it kept a wheel
behind until the wheel holds no node, and finds a late pop check that never issues. The plan
counts a wheel as behind while it has a node of a slot that the slot count has left, in its
chain, its read in flight, its pop queue or the offer register. The earlier flag cleared as
soon as the walker had entered the current slot. The walker enters once it has read its chain, so the last nodes of a
slot, in the pop queue and the offer register, are behind for one cycle after each slot step
and are then never forced. They get only the stall cycles that the event leaves them. An
event in HS reads its tag group in every cycle of a window stall, and a check reads only a
group that the event leaves alone. A single peer that sends without a pause therefore keeps
every check of its tag group from issuing for as long as it sends.

In the model's trace key 0 creates its context with ``arm_rto``, the node's check is offered
as the slot count steps past its slot, and the walker enters the next slot at once. A SEND
of key 0 in every sixth cycle then keeps the check waiting on the window for ever, with no
further slot step. A simulation of the RTL with the earlier flag showed the same at the top-level ports with every
register at its reset value except CTRL, which is set to 0x1 so that the reaper stays out
(with the reaper on, a reap check of tag group 0 holds the offer register in the same way).
``res_ready`` and ``exp_ready`` are high throughout. Cycles count from the edge that
accepts the SEND.

.. list-table:: Pop check that the backlog flag leaves unforced
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Ports, and what happens
   * - 0
     - SEND of key 0x148 with ``arm_rto`` (bucket 0x013, tag group 0, bank 3, context 76)
       is accepted at slot 0. Its deadline is slot 16.
   * - 1 on
     - ``ev_valid`` stays high with LOOKUP (opcode 0) of key 0x2000 (bucket 0x026, tag
       group 0, bank 6). The LOOKUPs of this one key issue five cycles apart, and each waits
       in HS in between, reading tag group 0.
   * - every 12th
     - A one-cycle pulse on ``tick``, so a slot lasts 12 cycles.
   * - 199
     - Slot 16 has been entered and the pop check of context 76 is in the offer register.
       It needs tag group 0, which the waiting LOOKUP reads in every cycle.
   * - 207, 219, ...
     - After each slot step the wheel is behind for one cycle, until the walker has entered
       the next slot, which is empty.
   * - 674
     - ``ev_valid`` falls at slot 56. Once the LOOKUPs still in the block have issued, the
       pop check issues, and the retransmit expiry of context 76 comes at cycle 691, in slot
       57, 41 slots late.

Without the LOOKUPs the expiry comes at cycle 206, in slot 17, and LOOKUPs of key 0x148 itself
give the same result. With the present flag the wheel stays behind from slot 17 on, and the
same simulation gives the expiry after its forced turn, 13 slots late. Not yet covered by a
test.

Checks in a row holding a tag write back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_port_once`` keeps the plan's earlier statement that a pending write of the group
drains at most a cycle later, and finds a write held back for two cycles by two checks in a
row, which the plan now allows. The first check takes the tag port that the waiting event gave up and issues. The second is offered in
the next cycle, reads the same group in its first cycle and only then meets the window.

.. list-table:: Trace of ``pipeline_port_once``
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - State after the cycle
   * - 1 to 7
     - SEND of key 2 with ``arm_rto`` creates context 1 (bucket 1, tag group 0, bank 1).
       The reap check of context 0 issues, and that of context 1 waits in the offer
       register, first on the create. SEND of key 0 arrives.
   * - 8 to 11
     - The SEND waits for the reap check of context 0 and issues in cycle 11, a create in
       bucket 0. Meanwhile it reads tag group 0 in every cycle, so the reap check of
       context 1 still waits. ACK of key 0 arrives, and the slot count steps.
   * - 12
     - The ACK waits on the SEND, which is in TC. The create's tag write enters the buffer
       of group 0, and the walker enters the slot of context 1's node.
   * - 13
     - The ACK waited in the cycle before, so it gives group 0 up. The reap check of
       context 1 reads group 0 and issues. The walker offers the pop check of context 1.
   * - 14
     - The pop check reads group 0 and only then meets the reap check in the window. The
       write has been held back a second cycle.

In the RTL every check holds a tag credit of its group, so a group's five credits let up to
four checks in a row hold one write back by four cycles, as the plan states. The pop queues of both wheels can
offer a check in every cycle. At the ports a testbench would arm the retransmit timers of
several contexts of tag group 0 in one slot, all outside the bank of bucket ``b``, and
send a SEND that creates in bucket ``b`` followed by a LOOKUP of another key of ``b`` as
those nodes are walked. Not yet simulated, and not yet covered by a test.

Tag port taken from a waiting event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_port_never`` keeps the plan's earlier claim that a stall cycle taken by a check
never adds a wait to the event in HS, and must give its counterexample. The plan now states
that an internal operation that does not yield can take the tag port that a stalled event
gave up. A check of another bank in the event's tag group reads the group in the cycle in
which the event yields it to the write that it waits for, the write stays in the buffer a
cycle longer, and the event waits a cycle longer.

A directed test shows it at the top-level ports with every register at its reset value
(CTRL 0x3, TICK_DIV 1, IDLE_TIMEOUT 1024, so nothing is reaped), ``res_ready`` and
``exp_ready`` high:

#. After ``ev_ready`` rises, pulse ``tick`` for one cycle. The slot step starts a reap sweep,
   which offers one check per free cycle, alternating tag groups.
#. A few cycles later, send SEND of key 0x148 (bucket 0x013, tag group 0, bank 3, no flags)
   and in the next cycle LOOKUP (opcode 0) of key 0x341, which has the same bucket.
#. The SEND returns CREATED and the LOOKUP returns MISS.

Without the sweep the LOOKUP's result is valid 10 cycles after the edge that accepted it.
With the sweep it came 12 cycles after acceptance for 8 of the 10 start offsets tried (0 to
9 cycles after the pulse). The check of the next bucket of group 0 reads the group while
the LOOKUP yields to the create's tag write, and one cycle late the LOOKUP then meets the
create's own write-back in bank 3. Not yet covered by a test.

Runs with an old rule
---------------------

Each run below switches one old or weakened rule on with the constant ``BUG`` and must give
a counterexample, which shows that the checks bite.

.. list-table:: Runs with an old rule
   :header-rows: 1
   :widths: 16 22 40 22

   * - Run
     - Rule
     - Counterexample
     - Covered by
   * - ``context_bug1``
     - Cancel adds one to the generation, and a pop drops a node whose generation differs
       (DR-1).
     - Key 0 creates its context, then sends SEND with ``cancel_rto``. Its next HIT carries
       a generation that it never saw created. Had the neighbor accepted that, a re-arm
       would keep the old node, whose pop drops it as stale, and the armed timer would have
       no node.
     - ``+test=timers`` (cancel then re-arm with a linked node)
   * - ``context_bug2``
     - Cancel clears the link flag (DR-1).
     - Key 0 creates its context with ``arm_rto``, then cancels. The link flag is clear
       while the node is still queued for the wheel, so a re-arm would link a second node
       of the context and overwrite its one next pointer.
     - ``+test=timers`` (cancel then re-arm, teardown then reuse with a linked node)
   * - ``pipeline_bug1``
     - Internal operations stall like events, so only on an entry that may change a tag.
     - A SEND of key 0 on its context (a hit, or a create whose tag write has drained)
       holds no tag bit after TC, so the reap check of the context issues while the SEND is
       in CD. The check reads the record in CR while the SEND is in UP2, before its
       write-back (R2-1).
     - ``+test=races`` (reap and pop checks against events)
   * - ``pipeline_bug2``
     - No tag port yield after a window stall.
     - A reap check tears context 0 down after a slot step. A SEND of bucket 0 waits on the
       check and then on its teardown write, but reads tag group 0 in every cycle, so the
       write never drains and the port hangs (R2-2).
     - ``+test=buckets`` (second event right after a create)
   * - ``pipeline_bug3``
     - A forced turn fires without the check's own credits.
     - Two expiry words fill the queue and ``exp_ready`` stays low. A reap check waits in
       the offer register while a pop check of a slot that the slot count has left waits
       in the walker's chain, so the wheel is behind. After one event issue the forced turn
       holds the next event, and the check can never issue (R2-4). The hold bound fails in
       the third cycle, before the port is seen to hang.
     - ``+test=races`` (event rate with ``exp_ready`` held low)
   * - ``pipeline_bug4``
     - A link is written into its deadline's slot even when the walker has entered it.
     - A pop check finds its deadline one slot ahead and relinks. The slot count steps, the
       walker enters the deadline's slot and detaches it, and the link is written there
       afterwards. The node waits a whole revolution (R2-3).
     - ``+test=timers`` (zero period, and a relink just after the slot was entered)
   * - ``pipeline_bug5``
     - A check beside a waiting event may take its bank (run as ``pipeline_bank``).
     - SEND of key 0 waits on the reap check of its own context. The reap check of context
       1, in the same bank and the other tag group, issues beside it. When the first check
       has gone, the second is in UP1, and the event waits on its bank.
     - not yet covered by a test
   * - ``pipeline_bug6``
     - A check beside a waiting event may take its last link credit (run as
       ``pipeline_timers``).
     - Key 2 creates context 1 with ``arm_rto``. ACK of key 0 with ``arm_rto`` waits on an
       earlier ACK of key 0 in the window, and the pop check of context 1 issues beside it
       with the only link credit. When the earlier ACK leaves UP1, the event waits on that
       credit.
     - not yet covered by a test
   * - ``pipeline_bug7``
     - A forced turn holds the event while its check waits on the window (run with the
       events of ``pipeline_port_credits``).
     - Keys 2 and 0 create their contexts. ACK of key 0 issues, and the reap check of
       context 0 waits on it. The node of context 1 in the walker's chain makes the wheel
       behind, and the turn is due. SEND of key 2 with ``arm_rto``, which waits on nothing,
       is held in three cycles in a row while the check waits. From the rules of 1.1 on an event
       of the check's own bucket waits for the check in any case, so the run needs an event
       of the other bucket, which the default set lacks.
     - ``+test=expiry_burst`` (forced-turn chase, the SEND of a quiet bucket)
   * - ``pipeline_bug8``
     - Events of the forced check's bucket do not wait for it.
     - A check of context 0 is forced (a late pop check, or a reap check while a pop check
       of a slot that the slot count has left waits in the walker's chain). It waits on a
       SEND of key 0. Each time the window clears, the check still waited in the cycle
       before, and the next event of key 0 issues first. The turn stays due and the check
       never issues.
     - not yet covered by a test
   * - ``pipeline_bug9``
     - Events of an owed check's tag group do not give way to its pending tag writes (run
       as ``pipeline_lookups``).
     - The trace of ``pipeline_lookups_1_1`` (see Owed turn that never comes due). Keeping
       the credits from the owed point is not enough, because the check has no tag credit
       to keep while the LOOKUPs hold both writes in the buffer.
     - ``+test=expiry_burst`` (owed-turn phase, which fails on the 1.1 RTL)

Two rules have no such run. The last-tag-credit rule cannot bite at these sizes, because it
needs a check that reads a shared tag group while the event yields it to a pending write,
and every credit then held is given back by the time the event's own wait ends. The tag port
yield of events of a due check's group while the check waits on the window needs events that
read the group in every cycle. Only the LOOKUPs of ``pipeline_lookups`` do that, and no run
takes this yield away yet. ``+test=expiry_burst`` covers it (forced check behind a create,
with LOOKUPs of its tag group in every cycle).

What the models leave out
=========================

The context model leaves out the pipeline and its timing, the queues of events, results and
expiries (an op is taken and answered at once), slots and real deadlines, the PSN window,
the retry count and ``MAX_RETRY``, and a bucket without a free way (two keys never fill two
ways). Its generation has one bit.

The pipeline model leaves out the following:

* more than one way per bucket, so a create never chooses among free ways, and more than two
  buckets, so the last tag credit of a forced check is at stake only with two credits a
  group (see Checks),
* two armed contexts in one run. ``pipeline_timers`` has only key 2's context, and a run with
  the timers of keys 0 and 2 had passed 18 million states after 430 s,
* the close-wait wheel and CLOSE, so teardown comes only from the reaper and DR-14 (the
  read-modify-write of a link row shared by both wheels) is not covered,
* generations and stale-drop counting, results (``res_ready`` is held high), the PSN window
  and the retry count,
* the skid buffer, since HS takes an event straight from the port,
* a walker more than one slot behind the slot count, and slot steps while a due link is in
  flight (see Configurations),
* the pop queue, so the walker offers a node straight from its chain, and the time that
  entries and links take, so the turns they take when slots pass fast are not shown,
* the sharing of the slot and link macro ports in the wheel unit, so a link write, a detach
  and an offer can all happen in one cycle,
* the tag group select at TC, because a tag read is taken from the table at issue, and a full
  window,
* the window entries, results and records of the LOOKUPs of outside keys, which share no
  bucket, bank or credit with the two contexts,
* the cycle after WB in which the RTL still counts a link credit as pending against the
  events, so the model gives an event's credit back one cycle early (the RTL's owed pop check
  counts that link once, as the model does),
* more than two checks in a row on one tag group, which needs more tag credits than the
  model has,
* ``reap_enable`` cleared and a change of a period register while timers are linked,
* a liveness property over all queues, which kept an earlier and smaller pipeline model
  running past 200 s, so the deadlock checks of the pipeline model are the bounds on the
  wait in HS and on the wait of a check owed a turn.

Runs
====

The figures below are from ``make model`` on 2026-12-21 with four threads, on the rules of
release 1.2, while other jobs shared the machine. The whole run took 39 minutes, and
``pipeline_timers_credits`` is the longest at 311 s of its 900 s. Under the same load it had
run out of a limit of 300 s a little earlier, which is why the limit is now 900 s. A run whose verdict
differs from the table's, or which times out, makes ``make model`` fail. The runner can
also list a run as a known miss, which fails ``make model`` as well, and no run is listed
now.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 28 14 16 10 32

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``context``
     - 596,176
     - 7,434,256
     - 24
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
     - 6,493,730
     - 32,448,680
     - 222
     - pass, all eight covers hit
   * - ``pipeline_port_never``
     - 29,672
     - 81,932
     - 1
     - check takes the tag port from a write the event waits for
   * - ``pipeline_backlog``
     - 6,493,730
     - 32,448,680
     - 226
     - pass, all eight covers hit
   * - ``pipeline_backlog_entry``
     - 3,141,517
     - 12,516,686
     - 80
     - forced check starves
   * - ``pipeline_port``
     - 3,864,662
     - 17,588,158
     - 126
     - pass, five covers hit
   * - ``pipeline_port_14``
     - 1,570,442
     - 5,157,786
     - 40
     - event port hangs
   * - ``pipeline_port_once``
     - 67,049
     - 139,650
     - 1
     - check holds a write back a second cycle
   * - ``pipeline_port_credits``
     - 3,821,016
     - 17,410,546
     - 138
     - pass, six covers hit
   * - ``pipeline_bank``
     - 6,004,244
     - 29,601,096
     - 199
     - pass, six covers hit
   * - ``pipeline_timers``
     - 7,933,946
     - 41,831,644
     - 278
     - pass, all eight covers hit
   * - ``pipeline_timers_credits``
     - 8,508,326
     - 45,357,926
     - 311
     - pass, all eight covers hit
   * - ``pipeline_timers_credits_1_0``
     - 5,990,217
     - 25,739,686
     - 171
     - forced check starves
   * - ``pipeline_lookups``
     - 3,415,164
     - 19,518,648
     - 143
     - pass, five covers hit
   * - ``pipeline_lookups_1_1``
     - 2,983,594
     - 15,432,645
     - 113
     - owed forced check starves
   * - ``pipeline_bug1``
     - 4,496
     - 7,260
     - 1
     - context read passes an older write
   * - ``pipeline_bug2``
     - 208,225
     - 677,556
     - 5
     - event port hangs
   * - ``pipeline_bug3``
     - 3,650,710
     - 15,813,087
     - 109
     - forced turn holds an event beyond two cycles
   * - ``pipeline_bug4``
     - 526,019
     - 1,858,157
     - 12
     - no expiry a revolution late
   * - ``pipeline_bug5``
     - 211,986
     - 713,419
     - 5
     - event waits on a check issued beside it
   * - ``pipeline_bug6``
     - 230,172
     - 624,962
     - 4
     - event waits on a check issued beside it
   * - ``pipeline_bug7``
     - 114,570
     - 231,272
     - 2
     - forced turn holds an event beyond two cycles
   * - ``pipeline_bug8``
     - 1,110,070
     - 3,833,004
     - 26
     - forced check starves
   * - ``pipeline_bug9``
     - 2,476,913
     - 11,647,673
     - 83
     - owed forced check starves

The state counts of a run that finds a counterexample vary from run to run, because the
four threads race to the first error.
