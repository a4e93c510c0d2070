##################################
Crimson-PDCT specification
##################################

The packet-delivery context timer engine (PDCT) keeps the transport contexts of one 800 Gb/s
port of an AI scale-out NIC, and there are two on the chip. A context toward a peer is
created by its first packet and torn down by its timers, so lookups, creates, expiries and
reaps race for the same entries. Each event from the packet-delivery pipeline looks its
context up by peer key, creates it on a first packet, updates its PSN window and timers, and
returns one result. Two timer wheels and an idle reaper retire contexts in the cycles that
events leave free.

The block is one flat level, ``pdct``, on ASAP7. It runs at 850 MHz on the core clock and
400 MHz on the fabric clock and contains 19 SRAM macros. The ports, field layouts and
registers are given in the interface specification. This document explains how the block
works and derives its main sizes and margins.

Block overview
==============

An event enters through a skid buffer, is hashed to a bucket and issues into a pipeline that
reads the tag table, reads the context record, updates it and writes it back. One operation
issues per cycle. An operation is an event, or an internal operation from the wheel unit (a
pop check of a timer node or a reap check). Results and expiry words leave through queues
whose room is reserved before issue, so nothing after issue ever stalls.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``pdct``
     - Top level with the core reset synchronizer.
   * - ``pdct_pipe``
     - Candidate choice, issue stage and the pipeline registers.
   * - ``pdct_skid``
     - Two-entry skid buffer of the event port.
   * - ``pdct_window``
     - Hazard window.
   * - ``pdct_tag_store``
     - Tag macros and their write buffers.
   * - ``pdct_ctx_store``
     - Context macros and the bank select.
   * - ``pdct_update``
     - The two update stages.
   * - ``pdct_out_queue``
     - Result queue and expiry queue.
   * - ``pdct_wheel``
     - Link queue and link steps, the link macro and its port, the choice of internal
       operations.
   * - ``pdct_wheel_slots``
     - One wheel's slot macro, filling-slot registers, walker and pop queue.
   * - ``pdct_wheel_queue``
     - Link queue.
   * - ``pdct_reaper``
     - Reap sweep.
   * - ``pdct_timebase``
     - Divides ``tick`` by TICK_DIV into the 16-bit slot count ``now``.
   * - ``pdct_counters``
     - The eleven counters.
   * - ``pdct_ahb``
     - AHB-Lite slave and the fabric registers.
   * - ``pdct_cdc_fabric``, ``pdct_cdc_core``
     - The two halves of the configuration and counter crossings.

The SRAMs, clock gates and synchronizers are used only through wrapper modules. Every flop
resets synchronously in its own domain, except the two flops of the core reset synchronizer.

Pipeline
========

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - HS
     - 0
     - The event waits at the head of a two-entry skid buffer (``ev_ready`` is a register, gated
       by the core reset).
       The CRC of its key gives bucket and digest, and the event is registered in HS.
   * - IS
     - 1
     - Issue of the event in HS or of the internal operation in the wheel unit's offer
       register. Hazard compare against every window entry, bank and credit checks, all from
       registers. The tag read of the issuing operation's four ways starts from the same
       registers.
   * - TC
     - 2
     - Four key compares at the tag macro outputs, hit way or first free way, registered.
   * - CR
     - 3
     - Context read at row ``{bucket[8:3], way}`` of bank ``bucket[2:0]``.
   * - CD
     - 4
     - Context data registered through the 8:1 bank select.
   * - UP1
     - 5
     - PSN distance, run of acknowledged PSNs, new deadlines and the due and idle compares.
   * - UP2
     - 6
     - Opcode or internal operation applied. The result word goes straight into the head of
       the result queue. Record, expiry word and link request registered.
   * - WB
     - 7
     - ``res_valid`` rises. Context write-back, tag write of a teardown into the tag write
       buffer, link request to the wheels, expiry word into its queue.
   * - OUT
     - 8
     - ``exp_valid`` rises.

We register the tag compare before the context address (TC to CR) because tag read, key
compare and the context macro address would otherwise form one macro-to-macro path. The
issue decision also stays off the tag macro address, because the tag read starts from the HS
register or the offer register and the decision only qualifies TC. UP is split over two
cycles because the PSN window update would not fit one cycle (see Timing budgets).

Latency is therefore 7 cycles from the accepting edge to ``res_valid``, against the 11
allowed. The result skips the UP2 register, because the result queue's head register takes
the word straight from the UP2 logic. Hits of two keys of one bucket issue in consecutive
cycles. An event behind a SEND of another key in the same bucket issues two cycles after it
(see Issue rules), which gives the second 8 cycles.

Queues
------

.. list-table:: Queues and buffers
   :header-rows: 1
   :widths: 30 12 58

   * - Queue
     - Entries
     - Credit taken
   * - Skid buffer
     - 2
     - ``ev_ready`` falls when both are full
   * - Result queue
     - 8
     - When HS takes an event
   * - Expiry queue
     - 8
     - At issue of an internal operation
   * - Link queue
     - 16
     - At issue of an operation that may link (see Link queue)
   * - Tag write buffer, per group
     - 5
     - At issue of a SEND or internal operation
   * - Pop queue, per wheel
     - 4
     - By the walker, before it reads the next node

A result credit taken at the edge that loads HS can be taken again eight edges later while
``res_ready`` is high, so eight entries sustain one event per cycle. An internal operation
that sends no expiry word gives its expiry credit back at WB, in time for an issue seven
edges after its own, so eight entries let internal operations issue in every cycle. A SEND
that does not create and an internal operation that tears nothing down give the tag write
credit back as soon as they know it.

Issue rules
-----------

The candidate waits at IS on any of these:

* Same context. A window entry has the same bucket and digest.
* Tag change. A window entry of the same bucket may still change a tag. That is a SEND before
  its TC outcome is registered, a create until its tag write has reached the macro, and every
  internal operation until it is written back or its teardown tag write has reached the macro.
* Internal operation. An internal operation waits on any valid window entry of its bucket,
  whatever the digest. It has no key, so the digest rule cannot hold it.
* Bank conflict. The candidate's context read two cycles later would meet the write-back of
  the operation now in UP1, in the same bank.
* Credits. No room in the link queue (operations that may link), in the tag write buffer of
  its group (SEND and internal operations) or, for an internal operation, in the expiry
  queue. The result credit is reserved earlier, when HS takes the event.
* Window full.
* Tag port. The candidate has given its group's tag port to a pending write this cycle
  (see below).

The tag change rule exists because a create changes which way any key of the bucket gets, so
two creates in one bucket must not both see the same free way. LOOKUP, ACK and CLOSE never
change a tag and never hold back another key of their bucket.

A create puts its tag write into the five-entry buffer of its group as soon as its TC outcome
is registered, so that it holds its tag credit only two or three cycles, and a teardown at
WB. A write drains in a cycle in which IS does not read that group. A stalled candidate would
read its group every cycle and keep a write that it waits for from draining. We therefore
give the group's tag port to a pending write when the window stalled the candidate in the
cycle before, or when another check (a credit, the bank or a full window) already stalls it
in this cycle, and the candidate reads its tags again before it may issue. The window compare
of the current cycle is left out of this choice, so that the tag address stays a short path
from the HS register.

A burst of creates needs its group's tag port twice per create (the read and the drain).
With random groups a run of creates in one group uses up that group's credits, and the
candidate then yields the port once for every further create. Five entries per group carry
the burst above the port's worst case (see Event rate). The rest of the loss is bank conflicts
between creates, which the bank rule requires. Creates that all fall in one group run at
one per two cycles at best, whatever the depth of the buffer.

Internal operations
-------------------

HS holds events only, and takes one only with a result credit reserved. The internal
operation stays in the wheel unit's offer register, and IS checks it from there beside the
event, with a window compare of its own (bucket only), its own bank check and its own credits.
The event issues whenever it can. The internal operation issues in any cycle in which the
event does not, that is a cycle without an event or one in which the event stalls for any
reason.

Outside a forced turn the internal operation must leave the waiting event what it needs. It
keeps off the event's context bank, and it leaves the event the last tag credit of their
group (when the event is a SEND) and the last link credit (when the event may link). Taking a
stall cycle therefore adds no bank or credit wait to the event in HS. An event of the same bucket that
reaches IS later does wait for it, as the interface specification states under Throughput and
latency.

The internal operation reads its tag group only when the event leaves that group alone. It
gives way to a pending write of its group on the same terms as the event, and also whenever
the event got its read, because the event will probably issue. When both groups are read, TC
takes the group of the operation that issued. Note that an internal operation that does not
yield can take a tag port that a stalled event gave up, so a pending write of that group can
drain a cycle later, and internal operations of that group in a row can hold it back one
cycle each, up to four cycles while the group has tag credits to spare.

An event needs only its result credit and an internal operation only its expiry credit, so
back-pressure on either output port never reaches the other. While a wheel is behind (see
Forced share) every 16th choice is owed to the internal operation. Once the turn is due, the
event is held for the cycle in which the operation issues, and the forced operation may take
its bank or bucket. The turn is owed only while the internal operation has its expiry credit,
and due only while it also has its tag credit and, for a pop check, a link credit, so a held
expiry port never stops events. The force also holds no event while the internal operation meets a bank
conflict of its own or waited on the window in the cycle before. Once the operation no longer
waits, the force holds the event for the cycle in which it issues. An event is therefore held
by a forced turn itself for at most two cycles, one in which the operation first meets the
window and one in which it issues, plus one cycle for each tag write of its group that
drains ahead of it while the operation waits (at most five, the depth of the buffer).

A due turn keeps what the operation needs until it issues. In release 1.0 it did not, and
the model found the fault (design review R4-7). While the operation waited on the window, an
event of another bucket could take the last link credit, since only events of the
operation's own bucket waited. The turn then lapsed, because it is due only with the
credits, and with it the wait of the bucket's events. One of them could issue and put the
operation back behind the window, so with the link queue full the check could wait without
bound. From release 1.1 on, while the turn is due:

* an event leaves the operation the last link credit, when the operation is a pop check, and
  the last tag credit of the operation's tag group,
* an event of the operation's bucket waits at IS until the operation has issued, also in the
  cycles in which the operation meets a bank conflict,
* an event of the operation's tag group gives way to each pending tag write of that group
  while the operation waits on the window.

No event takes a credit that the operation holds, and link credits come back only through
the queue, so the turn stays due from the first cycle in which it has its credits until the
operation issues. An event held back by the first rule still reads its tag group, as in
release 1.0, so that the choice of the tag port stays a short path from the HS register. It
still gives way to the pending writes of the operation's group while the operation waits on
the window, so it never holds back a write that the operation waits for.

The wait of a due operation is bounded as follows. When the turn comes due, no new entry of
its bucket enters the window. The last entry of the bucket issued at most one cycle earlier
and is written back six cycles after it issued. A teardown puts its tag write into the buffer
at WB, and the write drains within five cycles, one for each write ahead of it, since every
reader of that group gives way while the operation waits. The operation sees the window clear
in the following cycle and issues one cycle later, or up to four cycles later behind a run of
write-backs to its bank. Events that issue meanwhile cannot lengthen that run, because an
event of the bank would meet the same conflict. This gives 1 + 6 + 5 + 1 + 1 + 4 = 18
cycles, and the specification states 20.

A turn that is not yet due had no such protection in release 1.1, and the review found the
fault (design review R5-2). The turn comes due only once the operation holds a tag credit of
its group, and a credit held by a write comes back only when that write drains, which needs a
cycle in which no candidate reads the group. LOOKUPs of one tag group at one per cycle, none of
them stalled, therefore kept the turn from coming due for as long as they lasted. Release 1.2
splits the turn into two steps. It is owed at the 16th choice (the interface specification
gives which events count, under Forced turns) once the operation holds its expiry credit, and
due once it also holds its tag credit and, for a pop check, a link credit. While it is owed:

* an event leaves the operation the last link credit (a pop check) and the last tag credit of
  its group, as a due turn did in release 1.1,
* while the operation has no tag credit, an event of its tag group gives way to each pending
  tag write of that group, one cycle a write.

These rules take precedence over the rule that an internal operation leaves the waiting event
its last credits, which holds outside a turn. The expiry credit is part of the owed point so
that a held expiry port still never stops events. Expiry, tag and link credits only go down
when an operation that needs them issues, and no event may take the last one, so from the owed
point on each credit the operation has stays with it. A link that enters the queue counts both
in the queue's free count and as pending for the edge after it entered. The events' link test
counts it twice in that edge, as the interface specification's latency row Link credits gives.
While the turn is owed, the pop check's own test adds the link that entered back (link_free +
link_sent > link_pending), so it counts every link once, and a credit that the check holds is
still its own in that edge. While the turn is not owed the check counts the link twice, as the
events do, so it never takes a credit earlier than an event could. The table gives the longest
wait of an owed operation, counted from the first owed cycle (cycle 0).

.. list-table:: Longest wait of an owed operation
   :header-rows: 1
   :widths: 18 82

   * - Cycles
     - The operation waits on
   * - 0 to 6
     - its tag credit. A pending write of its group drains in cycle 0, since neither
       candidate reads the group. With none pending, the five credits are held by operations
       between TC and WB. The oldest of them returns its credit, or puts its write into the
       buffer, by cycle 6 at the latest, and the write drains at once.
   * - 0 to 6
     - its link credit (a pop check), at the same time. With no credit left the queue holds
       at least eight links, since at most eight are between IS and the queue, so one leaves
       within a link step (at most four cycles while a wheel is behind) and its credit is back
       one edge later. The owed check's own test counts a link that has just entered the queue
       once, so the second credit of that link does not delay it, and the credit stays with the
       check once it has it. A reap check needs no link credit.
   * - 7 to 26
     - the due turn, which issues within 20 cycles (18 as derived above).

Slot entries pause the link queue for six cycles each, so they add to the link wait. An owed
operation thus issues within 27 cycles, plus 6 for each slot entry of a wheel in that time,
as long as the expiry queue has room. The interface specification states 28 and 6.

The events lose little to the new wait. An event of the operation's group gives the port away
only while the operation lacks its tag credit, which ends with the first drain. An event that
would take the last credit waits until another credit is free, at the latest until the operation
issues. Such an event still reads its tag group, as in release 1.1, so that the tag port's
choice stays short, and it gets its own credit back only after the operation has issued. Its
wait is therefore bounded by the owed wait, 28 cycles plus 6 for each slot entry, and the
interface gives it in the event's latency bound.

The longest wait of an event at IS comes behind a forced reap check of its bucket that tears its
context down, with checks of other buckets of the same tag group after it. Say an ACK reaches HS
in the cycle in which a SEND of its context issues (cycle 0), while the reap check of that
context holds the offer register with its turn due. The ACK stalls 6 cycles until the check
issues, 6 more until the check's teardown write enters the buffer at WB, one cycle for each
check in a row that reads the group while the ACK gives the port away (one fewer than the
group's tag credits, because the write holds one), and one for the drain. That is 12 + N cycles
for N tag credits a group, so 17 with five. The pipeline model checks the same bound at its own
size of three credits (see Protocol models).

.. list-table:: Longest wait of an event at IS
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - The ACK waits on
   * - 1
     - the SEND in TC, which the check meets in its first forced cycle, so the force holds the ACK
   * - 2 to 4
     - the SEND in CR, CD and UP1, while the ACK waits for the check of its bucket
   * - 5
     - the check, which waited on the window in cycle 4 and may not issue yet
   * - 6
     - the check's issue in its forced turn
   * - 7 to 12
     - the check in TC to WB, where its teardown write enters the buffer
   * - 13 to 16
     - four checks of other buckets of the group, which read it in a row, one cycle each
   * - 17
     - the drain of the write, after which the ACK issues in cycle 18

Event rate
----------

On random traffic over established contexts the context bank of the candidate matches that
of the operation in UP1 with a probability of 1/8, so a bank conflict costs one cycle after
eight issues on average. Same-context and same-bucket waits cost about 3% (estimate). The
event rate is then

   850 M/s × 8/9 × 0.97 ≈ 733 M events/s,

which is 8% above the port's worst case of 676 Mpps at 128-byte frames. While the wheels
force one choice in 16 the rate is 733 × 15/16 ≈ 690 M events/s, still 2% above it. A LOOKUP
writes nothing back, so it causes no bank conflict. Uniform keys rarely meet in the window,
and the 3% allows for the locality of real traffic.

The testbench measures the rate in four runs on the frozen RTL (commit 0c03566), each against
the port's worst case:

.. list-table:: Measured event rates
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Traffic
     - Rate
   * - ``+test=workload``
     - SEND, LOOKUP, ACK and a few CLOSE over 1100 established contexts, timers running, both
       output ports held off in a few percent of cycles
     - 766 M/s
   * - ``+test=create_burst``
     - 1700 first packets of new peers, each arming its retransmit timer
     - 717 M/s
   * - ``+test=expiry_burst``
     - LOOKUP and SEND at full load while 640 retransmit timers of one slot expire
     - 751 M/s
   * - ``+test=races``
     - Events with ``exp_ready`` held low
     - 794 M/s

Hazard window
=============

The window has ``HAZARD_DEPTH`` entries, 14 to 24 allowed. It was planned at 16 and is 24
since the first synthesis (see Cell and area estimate). An entry holds the bucket, the key
digest, an internal flag and two busy bits, one for the context and one for the tag. It is
allocated at issue. The context bit clears as the operation leaves UP1, because from then on
the bank rule keeps any later read of that context behind the write-back. The tag bit follows
the tag change rule above. The entry is free when both bits are clear.

Four operations hold a context bit (in TC, CR, CD and UP1). An operation holds a tag bit
exactly while it holds a tag write credit, and each group has five, so at most ten operations
hold a tag bit. Fourteen entries would need four events in a row that take no tag credit
while all ten credits are held. An event issues only with its group's tag read, and a pending
write of the other group drains in that cycle, so when the last of the four issues only the
three operations issued just before them can hold the other group's credits, and two of those
credits at least are free. The window therefore holds at most 13 entries, and a depth of 14 or
more never fills, as the latency bounds of the interface specification assume.

Two events of one context issue five cycles apart. Wheel links need no window entry, because
the link flag is written in the record at WB and no later operation links the same wheel of
a context whose flag is set.

Memories
========

All macros are single-ported. Read data appears one cycle after the read and is not used in
the cycle after a cycle without a read. SRAM contents are not reset.

.. list-table:: Macros
   :header-rows: 1
   :widths: 16 20 8 56

   * - Use
     - Macro
     - Count
     - Organization
   * - Tag table
     - ``fakeram_256x64``
     - 8
     - Macro ``{bucket[8], way}``, row ``bucket[7:0]``. Entry is key[59:0], state[62:60],
       valid[63].
   * - Context store
     - ``fakeram_256x128``
     - 8
     - Bank ``bucket[2:0]``, row ``{bucket[8:3], way}``. PSN window, deadlines, last-active
       time, generation, retry count, arm and link flags.
   * - Wheel slots
     - ``fakeram7_256x32``
     - 2
     - One per wheel, row is the slot. Head[10:0], tail[21:11], non-empty[22].
   * - Timer links
     - ``fakeram7_2048x39``
     - 1
     - Row is the context ID. Retransmit next and generation [18:0], close-wait next and
       generation [37:19].

A lookup reads the four macros of tag group ``bucket[8]`` at row ``bucket[7:0]``. Because the
group and row come from the bucket and the context bank from its low three bits, two
operations of different buckets only meet in a context bank or in a tag group.

After ``rst_n`` is released an init sweep writes every tag row, every context record and both
slot macros in 256 cycles, with the eight context banks and both tag groups in parallel.
``ev_ready`` stays low meanwhile. The link macro is not cleared, because a row is only read
through a node that was linked after the sweep.

Capacity of the tag table
-------------------------

The table has 2048 entries, but in 512 buckets of four ways it holds fewer peers. With keys
spread evenly, the number of earlier keys in a new key's bucket is close to Poisson with mean
``n/512`` after ``n`` peers. Summing the probability that four are already there gives the
expected number of creates that find no way:

.. list-table:: Creates that find no way (derived)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Peers
     - Mean per bucket
     - Turned away
     - Share of keys
   * - 300
     - 0.59
     - 0.2
     - 0.07%
   * - 430
     - 0.84
     - 1.0
     - 0.24%
   * - 1024
     - 2.0
     - 38
     - 3.8%
   * - 2048
     - 4.0
     - 400
     - 19.5%

The first key that finds no way is thus expected at about 430 peers, and a fifth of keys
find no way when 2048 are offered. A create that finds no free way returns NO_SPACE and
changes nothing.

Timer wheels and reaper
=======================

Each wheel has 256 slots, and a slot lasts TICK_DIV pulses of ``tick``. Deadlines and
last-active times are 16-bit slot counts. Each context record has, per wheel, an arm bit, a
deadline and a link flag. The link flag means that a node of this context is on that wheel.
Only a link sets it and only a pop check clears it, so a context never has two nodes on one
wheel. Cancel clears the arm bit and leaves the node to be dropped when it is popped.
Teardown clears both arm bits and adds one to the generation, and the link flags survive it.
The interface specification gives the rules of the pop check.

Links go to the head of a slot list. A link request leaves UP2 with its wheel, context,
generation and deadline and waits in the link queue. The wheel unit then handles one link at
a time, in order, in three steps:

#. Place. The slot is the deadline's slot ``D[7:0]``, unless the deadline is at or before the
   last slot ``E`` that the wheel's walker has entered, that is ``(E - D) mod 2^16`` is below
   2\ :sup:`15`. The node then goes into slot ``E + 1``, the next one the walker enters, so no
   expiry is a whole revolution late. The same rule sends a deadline more than 2\ :sup:`15`
   slots ahead to the next slot, which is why periods must stay at 32768 slots or below.
#. Commit. Each wheel keeps the head and tail of its filling slot in registers. A link into
   the filling slot only updates them. A link into another slot reads that slot's row and
   writes it back with the node as its new head. The filling slot moves to the other slot,
   written back first, only when the registers are empty or the previous such link wanted the
   same slot, so a relink between two arms does not move it away and back.
#. Write. The context's own link row gets the old head as its next pointer and the node's
   generation. When the other wheel's link flag is set the row is read, the port idles while
   the row returns, and the merged row is written, so both wheels' pointers survive.

The next link reaches the write step only after the row write of the last one is issued, so
two read-modify-writes of one row never interleave. The idle cycle of a read-modify-write may
carry a walker read of another row.

The commit and write steps overlap, so each kind of link costs a fixed number of cycles while
the walkers are idle. A link into the filling slot commits and writes its row in the cycle it
reaches the commit step, so these links leave the queue one per cycle. A link into another
slot reads the slot's row in its first cycle at the commit step and commits in the third, when
the row returns. A read-modify-write holds the write step for three cycles (read, idle, merged
write), and the next link commits in the cycle of the merged write. When a link into another
slot follows a read-modify-write, its row read falls into the read and idle cycles of the write
before it, so it too takes three cycles and not five. The queue pops in the cycle in which the
link ahead moves from place to commit, so links leave the queue exactly one step apart.

Take 40 CLOSE events on contexts whose retransmit node is linked, with the time base stopped.
Every link is a read-modify-write of the close-wait wheel, and once the queue is full the port
takes one event every three cycles (283 M/s). If the first two go to a slot other than the
filling slot, they still take three cycles each. A commit that waits one cycle more for the
slot row makes each of these two links one cycle longer, and the accepts 16 events later come
two cycles later than the steps allow.

When the slot count passes a slot, the walker of each wheel enters the next slot. Slots are
entered in order and never skipped. Entry takes the slot's list from the filling registers
or reads the row, and writes the row empty. The walker then reads the detached chain from
head to tail, one link row at a time, putting each node into a four-entry pop queue. A
relink into the slot being walked therefore joins the next revolution, and the walker never
loops. The walker reads a node's next pointer before it offers the node, so a relink that
rewrites the pointer cannot cut the chain. A wheel's walker does not enter while a link of
that wheel is between place and write, and no link leaves the queue while a walker wants to
enter, so a placement always sees the slot that its commit lands in. A walker wants to enter
when it is idle, has read its detached chain to the end, and the slot count is ahead of the
last slot it entered. The slot counts as entered from the cycle in which the entry starts, and
a commit waits while an entry is in progress, so a link placed during an entry goes to a later
slot and never touches the row or registers being entered. While a walker reads a chain or
enters a slot, or while a commit of its wheel is in progress, the queue drains. When slots pass faster than the walker can enter them, entries and links therefore
take turns, and neither the walker nor an event that waits for a link credit is starved. Links
then leave the queue about once in three cycles, so events that link (an arm or a CLOSE) run
at about a third of the port's rate while slots pass that fast. Nodes come out of a
slot last in, first out.

The pop queues and the reaper offer one internal operation at a time to the pipeline, from a
register that changes only when it is empty or taken. It reloads on the edge of the take, so
one internal operation can issue in every cycle. Pop checks go before reap checks and the two
wheels take turns.

The reaper starts a sweep over the 2048 context IDs after every slot step and offers one reap
check at a time. Its count steps on the take itself, so it offers a new check in every cycle.
A step during a sweep starts the next sweep when the current one ends. The 11-bit count ``c``
visits the context ``{bucket, way} = {c[0], c[8:1], c[10:9]}``. We do not sweep in ID order,
because the four ways of a bucket would then come in a row and each check would wait at issue
for the write-back of the one before (an internal operation waits on every window entry of
its bucket). In this order checks in a row alternate tag groups, change bank at least every
second check and meet their own bucket again only 512 checks later.

Link queue
----------

IS takes a link credit, the request reaches the queue at WB six cycles later and the credit
returns through the registered free count, about eight cycles in all. Eight entries therefore
keep one link per cycle flowing, and the queue has 16 so that the other eight absorb a slot
miss, a read-modify-write or a slot entry, each of three cycles.

Access budgets
--------------

.. list-table:: Macro accesses per operation
   :header-rows: 1
   :widths: 28 36 36

   * - Operation
     - Link macro port
     - Slot macro of the wheel
   * - Link into the filling slot
     - One write, or three cycles (read, idle, write) when the other wheel is linked
     - None
   * - Link into another slot
     - As above
     - A read and a write
   * - Slot entry
     - None
     - A read and a write, or one write from the filling registers
   * - Walk of one node
     - One read
     - None
   * - Reap check
     - None
     - None

The link macro has one port. The link step gets it when it alone wants it, always for the
merged write of a read-modify-write, and every second cycle while a walker is active, and
the two walkers take turns among themselves. Each walker keeps one read in flight, so it
reads at most one node every second cycle. A pop check that relinks thus costs two port
cycles, or four with the read-modify-write.

A link needs a clear link flag and only a pop check clears it, so over any long stretch
there are no more links than pop checks, apart from the first link of each context and wheel
after the init sweep. At two to four port cycles per pop check the macro carries 212 to 425
M pop checks per second. Under full event load that is more than the issue stage gives to
internal operations (see Forced share). With the event port idle the pipeline takes one
check per cycle, and the link port then sets the pop rate. A burst of creates that arm their
timers needs one port cycle per create, because a new context has no close-wait node, so
creates at line rate fit. A burst of CLOSE events on contexts whose retransmit node is
linked needs three port cycles each, and once the link queue has filled such a burst issues
at one event in three cycles (283 M/s). Links to scattered slots, which occur when many
contexts are linked for the first time after a period was changed, take three cycles of the
commit step each and run at the same rate.

The link steps also give a floor under the rate of events that link. Once the link queue is
full, such an event issues only when the link 16 places ahead of it has left, and links leave
in order, each at most one link step after the one before. So n events that link, accepted
while the queue stays full, span at most the link steps of their links plus about 12 cycles
for the first event's way from issue to the queue and its credit's return. A link step is 1
cycle into the filling slot and 3 otherwise, plus 1 while a wheel may be behind and 6 for each
slot entry in between. With a wheel behind and no slot entry that is one event in four
cycles, 212 M/s. The 6 cycles of a slot entry are its worst case, with a walk to start and
a chain to read. The fast-slot run of the testbench enters a slot of each wheel every 4
cycles, most of them empty, so the stated steps give only about 108 M/s there, while the link
port carries about three times that. That floor holds for every legal pipeline and every stimulus, but
it is far too low to show a link step that has grown by one cycle. With the time base stopped
and no wheel behind, though, the steps are exact, and the testbench checks them to the cycle
in a directed phase of its own: 40 links into the filling slot must keep pace with the port,
and in each of two runs of 80 read-modify-writes, with two links into another slot on one
wheel, the accepts must come exactly 3 cycles apart on average once the queue is full.

All arms of one wheel in one slot time have the same deadline slot, so with a fixed period
the slot macro sees about one slot entry and one move of the filling slot per slot, plus one
read and write per relink or late link. An empty slot entry takes one to three cycles, so a
slot must last a few cycles at least. When slots pass faster, the walker lags and expiries
come late, but none is lost while the lag stays below 2\ :sup:`15` slots.

Forced share
------------

Internal operations take every cycle in which the event does not issue, stall cycles
included. At the port's worst case of 676 Mpps the events issue in 676 M of the 850 M cycles
per second. Of the 174 M cycles left, about 66 M have no event (676 × 850/733 ≈ 784 M cycles
are taken up by events and their stalls) and about 108 M are stalls, which a check can use
when it keeps off the waiting event's bank (estimates, from the event rate above). A slot
whose nodes are all checked within its own slot time is on time.

The backlog threshold is one slot, because a timer's resolution is one slot. A wheel is
behind when it still has a node of a slot that the slot count has already left (in its chain,
its read in flight, its pop queue or the offer register). The wheel unit does not tag each
node with its slot. A wheel that holds any node when the count leaves its slot counts as
behind until it holds no node at all, so it may count as behind a little longer than it is,
but never less. Only then do the wheels take one
issue in 16 by force, so a wheel that keeps up never costs events a cycle. The
force guarantees 850/16 ≈ 53 M pop checks per second at any event load when each check finds
its credits and its bucket clear, at a cost of 6% of the event rate. A check that lacks its tag
or link credit gets it within 7 cycles of its owed point, plus 6 for each slot entry, because
from release 1.2 on the events leave it its credits and give the tag port to its group's writes
(see Internal operations). In the worst case every check waits its whole owed bound as well,
15 events and 28 cycles, which still gives about 20 M checks per second.

One slot number holds at most 2048 nodes per wheel, so at most 4096 pop checks fall due in
one slot over both wheels. Under full event load the force checks them in
4096 × 16 = 65,536 cycles (77 µs). Timers whose period in time is shorter than this let the
backlog grow under full event load, so 4096 nodes per 77 µs is the load limit of the wheels.

The reaper's checks are not forced for their own sake, since only a wheel that is behind
makes a turn owed. A reap check that holds the offer register when a wheel falls behind is
forced like a pop check, because the register reloads only when its operation is taken. A sweep takes 2048 free cycles, about 2.4 µs when the event port
is idle. At the port's worst case it gets at most the 174 M cycles per second that events
leave, less those taken by pop checks, so a sweep then takes 12 to 31 µs (estimate, the
longer when only the cycles without an event serve it). A slot step during a sweep waits for
the next sweep.

Configuration and crossings
===========================

The AHB-Lite registers are in the fabric domain, and the core works from its own copy of
them. Two four-phase handshakes cross between the domains, each with a request level one way
and an acknowledge level back, both through two-flop synchronizers.

* The configuration channel carries all six registers as one 70-bit word. The fabric sends
  it after every register write, after its own reset and after a core reset, and the core
  loads it into its copy on the synchronized request.
* The counter channel carries a counter index to the core and the value back. The core
  registers the index before the counter select and the value before the acknowledge, so
  only flop-to-flop paths cross. The AHB-Lite transfer waits meanwhile.

STATUS.core_ready comes to ``hclk`` through a third synchronizer.

The crossing words sit in holding registers without reset. A word is loaded only while its
handshake is idle and the other side's synchronized acknowledge has been seen low, and it
stays still until the transfer ends. A reset of either domain must not change a word that
the other side may be sampling, which is why these registers are the only ones without a
reset. Each side also waits after its own reset before it takes part in a handshake. The
fabric starts nothing for eight ``hclk`` cycles, which covers a request from before the reset
that the core may still see. The core ignores the fabric for 64 ``clk`` cycles, long enough
for the fabric to see the core down and drop a request that was in flight. Then neither side
ever samples a word while it changes, and each side's handshake state recovers when the
other side is reset in mid-transfer.

The two waits are sized against the clock ratio rather than proved by the handshake. The
eight ``hclk`` cycles cover a request still inside the core's synchronizer while ``clk`` runs
at least at half the ``hclk`` frequency. The 64 ``clk`` cycles cover the fabric's reaction
(up to four and a half ``hclk`` cycles of synchronizer, phase and edge, three ``clk`` cycles
back) while ``hclk`` stays above about 63 MHz with ``clk`` at 850 MHz. Both hold in the
functional and shift modes. The constraints bound the crossing paths with a maximum delay
instead of cutting them.

At 400 MHz ``hclk``, with ``clk`` at 850 or 1000 MHz, a configuration write reaches the core
copy two to three ``hclk`` cycles after the write.
After ``rst_n`` is released the fabric's registers arrive about 75 ``clk`` cycles later,
within the init sweep.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in
``clk``. ``hresetn`` is released by the fabric on an ``hclk`` edge and is used directly as a
synchronous reset, because a synchronizer would keep the slave in reset two edges after the
master leaves it and lose the first transfer.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Clock
     - Functional
     - Shift
     - Uncertainty
     - Domain
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - 35 ps setup, 10 ps hold
     - Pipeline, wheels, counters
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - 75 ps setup, 10 ps hold
     - AHB-Lite slave and fabric registers

The two clocks are asynchronous. Only the handshakes and the ``core_ready`` synchronizer
cross between them, and every crossing is a synchronized control bit or a held word. Setup
is checked at SS (0.63 V, 100 °C) with OCV, and hold at SS and FF.

Each clock enters on the east edge and drives a buffered tree of LVT buffers, with the clock
gates inside it. The macros' clock pins are kept off the tree while it is built. Each macro
then gets a buffer of its own beside a tree buffer, chosen so that the macro is clocked about
25 ps before the mean of the registers. A macro input needs about 50 ps of hold and a macro
output has about 218 ps from the clock, so the early clock helps hold at the inputs and
costs the outputs little.

Test
====

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
holds the ``hclk`` flops, so no chain mixes clocks and no lockup latch is needed (latches
are off the approved list). Synthesis maps every flop to a plain ``DFFHQN`` cell. After the
floorplan each is swapped for the scan flop of the same drive, and the chains are stitched
by location after the first global placement. The scan flops have only an inverting output,
so every stage of a chain inverts. Chains 0 to 6 are balanced to within one flop. In the
routed layout of the frozen RTL (run signoff-2) they hold 842 or 843 flops each and chain 7
holds the 205 ``hclk`` flops, 6,104 scan flops in all, so one load takes 843 shift cycles
(8.4 µs at 100 MHz). No chain ends on the first stage of a synchronizer or on a
crossing holding register. Every flop resets synchronously, because the kit's scan flops have
no asynchronous reset. The two flops of the core reset synchronizer are the exception. They
keep their asynchronous reset, stay off the chains, and ``test_mode`` takes the reset
straight from the pin. That bypass is an AO22 cell of the kit with its inverter, instantiated
in the RTL, and synthesis keeps the synchronizer's border. Synthesis therefore cannot fold
``rst_n`` into a gate that ``test_mode`` does not close, and the case analysis of the
functional mode closes every path from ``rst_n`` through the bypass. The last synchronizer
flop also gates ``ev_ready``, ``res_valid`` and ``exp_valid``, so ``rst_n`` reaches those
three ports through the flop's clear. That path is bounded to one core period like the pin's
wire to the synchronizer.

Clock gates are ``ICGx1`` cells behind a wrapper, one per pipeline stage group, window entry
group, queue, counter and register group, 36 in all. ``scan_en`` drives their test enable.
The wrapper opens the gate while its domain's reset is low, so every gated flop sees its
synchronous reset.

Floorplan
=========

The outline is a portrait rectangle of 1:2, set to 53% utilization of the synthesized cell
area plus 20,943 µm² of macros. The macro area is

   8 × 16.72 × 42 + 8 × 16.72 × 84 + 2 × 8.36 × 42 + 20.33 × 166.6 ≈ 20,943 µm².

The netlist at RTL freeze has 3,747.7 µm² of cells, so the core comes to
(3,747.7 + 20,943)/0.53 ≈ 46,586 µm². Rounded to whole sites and rows it is
152.658 × 305.370 µm, and a margin of 2.16 µm (eight rows) around it takes the pins. Placement, the clock tree and routing add buffers (see Cell and area
estimate). The routed layout of the frozen RTL (run signoff-2) holds 31,859 cells of
4,702 µm² besides taps and fill, a utilization of 55.4%.

.. note::

   Die size, fixed at RTL freeze: **156.978 × 309.690 µm**, from the synthesized netlist of
   26,606 cells.

The three wide ports are on the west edge and everything else is on the east edge. The data
flow runs from west to east in columns:

#. A logic column next to the ports with the skid buffer, hash, window, issue stage and
   output queues.
#. The tag macros in two back-to-back columns, group 0 in R0 with its pins west and group 1
   in MY with its pins east, each with its four key compares at its pin edge. Context banks
   6 and 7 sit below them in the same orientations.
#. A channel with the update logic.
#. Context banks 0 to 2 in R0 and 3 to 5 in MY, back to back.
#. A channel with the wheel unit.
#. The 2048x39 strip along the east edge in R0 with its pins west, and the two slot macros
   above it.

The tag columns are one bank and four tag macros high (84 + 4 × 42 = 252 µm), the context
columns three banks (252 µm), and the east column the strip and both slot macros
(166.6 + 2 × 42 ≈ 251 µm), each plus small gaps. The north end of every column stays free,
and on the east edge it takes the east pins and the fabric logic. The macro columns take
4 × 16.72 + 20.33 ≈ 87 µm of the width. Of the rest, the logic column gets 40%, the update
channel 35% and the wheel channel 25%. The two channels carry a partial placement blockage
of 60% density to keep room for wiring and hold buffers. No macro is rotated by 90 degrees,
because its M4 pins and supply stripes would then run across the M4 direction.

Pin edges
---------

The west edge carries, from south to north in pipeline order, ``ev_data[0..127]``,
``ev_valid``, ``ev_ready``, ``res_ready``, ``res_valid``, ``res_data[0..95]``,
``exp_ready``, ``exp_valid`` and ``exp_data[0..63]``. That is 294 pins spread over the whole
edge, at a pitch near 1 µm. The east edge carries AHB-Lite, ``tick``, both clocks, both
resets and the scan ports, 109 pins, above the east macro column. Every pin is on M4, whose
tracks run east to west.

Power grid and IR drop
======================

The grid uses the kit's rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 µm, and an
M8 and M9 mesh of 1.6 µm straps at a pitch of 10.8 µm whose M9 straps are the block's supply
pins. Over the macros, M5 straps at 2.7 µm connect the macros' M4 supply stripes. Signals
route on M1 to M7.

Static IR drop must stay within 2.5% per rail. The macros draw

   8 × 1.5 + 8 × 2.5 + 2 × 1.0 + 3.0 = 37 mW

(estimates, because the macros have no power model). With an activity of 0.2 on all logic the
placed block draws 46.1 mW at the slow corner, so the logic takes about 9 mW. At 0.63 V the
limit is 15.8 mV and the block takes about 73 mA per rail, so the grid from the M9 pins to the
worst point must stay below 15.8 mV / 73 mA ≈ 0.22 Ω. The largest local load is a column of
three context banks, 7.5 mW or about 12 mA, under the same mesh as the rest of the block.

The analysis of the placed block of the netlist before the last RTL changes gave 1.26% on
VDD and 1.48% on VSS with a flat activity of 0.2. Activity propagated through the logic
instead of a flat 0.2 multiplies in the hash XOR trees and is not a fair figure. Sign-off
takes the activity of the sustained workload run instead, and on the routed layout of the
frozen RTL (run signoff-2) it found a static drop of 0.65% (4.5 mV) at 90.7 mW, of which the
SRAM estimates are 83.4 mW. Both figures are estimates, since the macros have only a typical
timing view and no power model.

The block is one level, so its own check takes the whole 2.5% from its M9 pins. At the chip its
drop adds to that of the chip's grid up to those pins, and the chip's grid has what the block
leaves (integration notes, section Supplies and IR drop).

Timing budgets
==============

At SS with OCV a ``clk`` cycle leaves 1,176 − 35 = 1,141 ps after uncertainty. The figures
below are estimates, and those that start or end at a macro rest on its typical-only timing
model with a 10% derate.

.. list-table:: Path budgets at SS (ps, estimates)
   :header-rows: 1
   :widths: 35 50 15

   * - Path
     - Parts
     - Total
   * - Tag macro output through the key compares to the TC outcome register
     - 240 clock to output, 250 compare, 100 wire
     - 590
   * - HS register to tag macro address and enable
     - 110 clock to output, 200 wire, 165 hold buffers, 55 setup
     - 530
   * - IS hazard compare to the HS register and skid buffer enables
     - 115 clock to output, 245 compare, 90 arbitration, 60 gate enable
     - 510
   * - TC outcome register to context macro address (up to 180 µm)
     -
     - 440 to 510
   * - Key CRC to the HS register
     - 110 clock to output, 150 XOR tree, 60 select, 30 setup
     - 350
   * - Context macro output through the 8:1 select to CD
     - 240 clock to output, 120 select, 150 wire
     - 510
   * - UP1, run of acknowledged PSNs and map shift
     - 110 clock to output, 190 trailing ones, 220 shift, 30 setup
     - 550
   * - UP2, base advance and record select
     - 110 clock to output, 220 add, 150 select, 30 setup
     - 510
   * - Issue decision at IS to the wheel's offer register (``iop_take``)
     - 550 issue decision, 540 fan-out to 31 enables and setup
     - 1,090
   * - Event input to skid register
     - 1,141 − 470 input delay
     - 671 left
   * - Register to result and expiry outputs
     - 1,141 − 530 output delay
     - 611 left
   * - ``tick`` to its register
     - 1,141 − 590 input delay
     - 551 left
   * - AHB-Lite input or output
     - 2,500 − 75 − 1,250
     - 1,175 left

In one cycle the PSN window update alone would take about 840 ps (the subtract, decode,
trailing ones, shift and add in series), which is why UP has two stages. The budgets assumed
``BUFx2`` hold buffers at about 31 ps each, three to five per macro input pin, because the
kit's smaller hold cells are off the approved list. The clock tree clocks every macro early
instead (see Clocks and modes), and in the first routed layout only about 180 macro inputs
needed a hold buffer.

The approved list removes logic cells below x1 drive, AOI and OAI cells with more than six
inputs, latches outside the clock gates and SLVT sequential cells. SLVT stays at most 32% of
instances, counted without tap, fill and decap cells.

1 GHz speed grade
=================

The block has a second part, a 1 GHz speed grade of release 1.2. It has the function, the
outline of 156.978 × 309.690 µm, the ports, pins and pin order, the modes, the margins and
the approved cell list of the 850 MHz part, and its own layout from synthesis. The 850 MHz
part stays as released. Every cycle bound of release 1.2 holds on the grade in cycles, so the
11-cycle event latency is 11 ns there, and the event rate in every line-rate run must stay at
676 M/s or more.

The core clock is 1.000 ns. The core ports keep their shares of the period, and the fabric
port and scan shift do not change.

.. list-table:: Budgets of the 1 GHz grade (external delay, functional mode)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - 850 MHz
     - 1 GHz
   * - ``ev_valid``, ``ev_data``, ``res_ready``, ``exp_ready`` in
     - 470 ps
     - 400 ps
   * - ``ev_ready``, ``res_valid``, ``res_data``, ``exp_valid``, ``exp_data`` out
     - 530 ps
     - 450 ps
   * - ``tick`` in
     - 590 ps
     - 500 ps
   * - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - 294 ps
     - 250 ps
   * - AHB-Lite, in and out
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in[7]`` in, ``scan_out[7]`` out (on ``hclk``)
     - 625 ps
     - 625 ps
   * - Every port in scan shift (100 MHz)
     - 2.5 ns
     - 2.5 ns

The rest is the 850 MHz part's: setup and hold uncertainty of 35 and 10 ps on ``clk``, 5% OCV
derates (10% on the SRAMs), the layout flow's hold margin of 5 ps, every instance on the
approved list with SLVT at most 32% of instances, and static IR drop at most 2.5% on each
rail. The bound on ``rst_n`` and the crossing paths is one core period, 1.000 ns. Power at
1 GHz is reported and not bounded. The SRAM power estimates are those of the 850 MHz part
scaled by 1000/850.

Two figures of the design move with the clock. A cycle after uncertainty leaves
1,000 − 35 = 965 ps, so an event input has 565 ps to its register, a core output 515 ps
from its register and ``tick`` 465 ps. The crossing's 64-cycle wait for the fabric's
reaction (see Configuration and crossings) must cover three ``clk`` cycles back and up to
four and a half ``hclk`` cycles: the fabric's two synchronizer flops, the phase of the first
one and the edge after which ``config_request`` falls. That leaves 61 ``clk`` cycles for
4.5 ``hclk`` cycles, so ``hclk`` must stay above 4.5 / 61 ns, about 74 MHz, on the grade,
and above 4.5 / 71.7 ns, about 63 MHz, on the 850 MHz part. Both are far below the 400 MHz
of ``hclk``.

The grade is synthesized at 1.000 ns with SLVT logic cells allowed beside RVT and LVT. SLVT
flops are off the approved list, so the flops stay RVT or LVT. The layout keeps the 850 MHz
floorplan, grid, scan chains, clock tree settings and hold margin, and it holds a set of
spare cells for later metal-only changes. The timing plan, the SLVT share and the spare cells
are recorded with the grade's runs (run record of the 1 GHz grade).

Compact derivative
==================

The block has a third part, ``pdctc``, an area-recovery derivative of the 850 MHz part. It has
the release 1.2 sources, the function, the clocks, the modes, the port budgets, the margins, the
routing layers, the drop limit and the approved cell list of the 850 MHz part, and its ports by
name. Its outline is smaller, at most 38,000 µm² against 48,614.5 µm², and it is synthesized and
laid out anew. Synthesis of the release 1.2 sources at 850 MHz gives the same netlist as for
release 1.2 (26,575 cells, 3,753.8 µm²).

Outline
-------

The routed 850 MHz part leaves about 51 µm of core rows above its macro columns almost empty and
uses the south-west corner of its logic column thinly. The derivative keeps its column order, which
follows the data flow, and removes that room:

#. The logic column next to the west pins, with the skid buffer, hash, window, issue stage and
   output queues. Tag group 0 faces it, with its four key compares at its pin edge, and so does
   context bank 6 below the group.
#. Tag group 1 back to back with group 0, facing the update channel, where its key compares sit,
   with context bank 7 below it.
#. The update channel, with the update stages, the bank select and the per-bank address logic.
   Context banks 0 to 2 face it from the east.
#. Context banks 3 to 5, back to back with banks 0 to 2, facing the wheel channel.
#. The wheel channel, with the wheel unit, link queue, walkers and reaper.
#. The 2048x39 link strip on the east edge with its pins west, and the two slot macros above it.

No macro turns by 90 degrees: their pins and supply stripes are on M4, which runs east to west.
That fixes the column heights, and with them the die's height:

.. list-table:: Macro columns of the derivative
   :header-rows: 1
   :widths: 30 40 30

   * - Column
     - Stack (µm)
     - Top above the core's foot
   * - Tag groups over banks 6 and 7
     - 84 + 4 × 42 and four gaps of 0.5
     - 254.0 µm
   * - Context banks 0 to 5
     - 3 × 84 and two gaps of 0.5
     - 253.0 µm
   * - Link strip and slot macros
     - 166.6 + 2 × 42 and two gaps of 0.5
     - 251.6 µm

Above the east column the east edge carries its 109 pins. At every second M4 track (0.096 µm)
they need 108 × 0.096 = 10.37 µm. The pin script takes the east column as 252.25 µm high (its
macros plus 0.55 µm each for the gaps and for track snapping), and with 1.5 µm of clearance
above the slot macros and 0.5 µm below the core's top the core must be at least
252.25 + 1.5 + 10.37 + 0.5 = 264.62 µm high.
The core is 983 rows, **265.410 µm**, which leaves a band of 11.4 µm above the tag columns, 12.4 µm
above the context columns and 13.8 µm above the east column for the fabric logic and for wiring
between the tops of the columns.

The width is the four macro columns, the link strip and three channels. The macros take
4 × 16.72 + 20.33 + 2 × 0.5 = 88.21 µm. Each channel is sized from the cells that the routed
850 MHz part (release 1.2 layout, as rebuilt for release 1.3.1) placed in it, at a placement
density of 60% over a height of 255 µm, plus 4 µm for each macro pin edge that faces it (a halo
of 2 µm and a band of 2 µm kept free for pin access and hold buffers). The three come to
47.1 µm. We give the logic column and the update channel 0.3 and 0.2 µm more and round the core
up to whole sites, which leaves the wheel channel 12.8 µm:

.. list-table:: Channel widths
   :header-rows: 1
   :widths: 22 18 14 26 20

   * - Channel
     - Cells (µm²)
     - Pin edges
     - 60% over 255 µm, plus edges
     - Width
   * - Logic column
     - 2,129
     - 1
     - 13.9 + 4 = 17.9
     - 18.2 µm
   * - Update channel
     - 1,298
     - 2
     - 8.5 + 8 = 16.5
     - 16.7 µm
   * - Wheel channel
     - 715
     - 2
     - 4.7 + 8 = 12.7
     - 12.8 µm

The 850 MHz part's fabric logic and the cells above its columns (about 910 µm²) go into the north
band, about 1,460 µm² of rows once the rows 2 µm above each column are left out, or about 62%.
The core is then 88.21 + 47.7 = 135.91 µm wide, rounded up to 2,517 sites, **135.918 µm**. With the 850 MHz part's margin of 2.16 µm for the pins the die is

.. note::

   Die of the compact derivative: **140.238 × 269.730 µm = 37,826.4 µm²**, 22.2% below the
   850 MHz part. The netlist's 3,753.8 µm² of cells and the 20,943 µm² of macros fill 68.5% of
   the core of 36,074 µm².

The derivative stays a portrait rectangle (core height 1.95 times its width) with its long edge to
the west. Its outline fits inside the 850 MHz part's, so a slot that a chip floorplan reserves for
the 850 MHz part holds the derivative without moving its neighbours, and the event port stays on
the long edge that faces the packet pipeline. The derivative is not pin-compatible, though. Its
pins and its M9 supply straps stand at other places, so the chip's routes to them and its grid
over the block follow the derivative's own abstract (integration notes, section Compact
derivative). A lower, wider die would need shorter columns: two
banks or four tags high (168 µm), which makes four bank columns and at least one more channel with
two pin edges, and puts the link strip (166.6 µm) beside its slot macros, whose pins would then
face the strip or the chip's edge.

Macros and their pin edges
--------------------------

Every macro has its pins on its west edge in R0 and on its east edge in MY, all on M4.

.. list-table:: Macros of the derivative
   :header-rows: 1
   :widths: 34 12 20 34

   * - Macros
     - Orientation
     - Pin edge
     - Faces
   * - Tag group 0 (ways 0 to 3), context bank 6
     - R0
     - west
     - logic column
   * - Tag group 1 (ways 0 to 3), context bank 7
     - MY
     - east
     - update channel
   * - Context banks 0, 1, 2
     - R0
     - west
     - update channel
   * - Context banks 3, 4, 5
     - MY
     - east
     - wheel channel
   * - Link strip, slot macros of both wheels
     - R0
     - west
     - wheel channel

The logic column starts at 2.16 + 18.2 = 20.36 µm, the tag columns at 20.36 and 37.58 µm, the
context columns at 71.0 and 88.22 µm and the link and slot column at 117.748 µm, flush with the
core's east edge.

Signals that cross a macro column run on M6, the only east-west layer above the macros' M4
obstructions. M6 has 15.6 tracks per µm; the grid's M6 pairs take about 0.8 µm in every 5.4 µm,
and the global router derates the rest by a third, which leaves about 9 tracks per µm, or
about 2,270 over the 253 µm of a column. The bank pair is crossed by the read data of banks 3 to
5 on their way to the bank select (3 × 128), the shared write data (128) and the address and
enables of banks 3 to 5 (3 × 10), about 540 signals or a quarter of that. The tag pair is
crossed by bank 6's read data (128), its write data, address and enables (138), the group 1
address, enables, key and write data (8 + 8 + 60 + 64) and the compare outcomes (about 20), about
430 signals. North to south, a channel of width w has about 64 tracks per µm on M3, M5 and M7
(1,070 in the update channel), and each macro column adds about 35 per µm on M5 and M7 over the
macros. The update channel's buses along the column (the shared write data to banks 0 to 2 and
7, tag group 1's write data, and the read data of banks 0 to 2 to the bank select) need about 600.

The update channel is the busiest: it faces 4 × 139 + 4 × 267 = 1,624 macro pins, against 1,043
for the wheel channel (3 × 267 + 92 + 2 × 75) and 823 plus the 294 west pins for the logic
column. Each macro's address and enables are at the top of its pin edge, so at about 86 µm and
171 µm above the core's foot the control pins of one macro meet the read pins of the macro above
it on both sides of the update channel.

Counted with the router's derate, the update channel has about 690 tracks north to south, and
at the seam near 84 µm the read data of the four lower banks on its way to the bank select and
the write, key and address buses make about 810 signals, so some of them must run over the
macro columns on M5 and M7. The first layout (compact-1, run record of the compact derivative)
bore this out: its global route had its tightest area, 99% of what detailed routing can fill,
in the update channel at 84 µm, and one gcell edge there one track above the derated capacity
with free tracks on it. Detailed routing ended with no violation.

Pins
----

The rule of the 850 MHz part stands: the three wide ports on the west edge in pipeline order,
``ev_data[0..127]`` at the south to ``exp_data[63]`` at the north, and AHB-Lite, ``tick``, both
clocks, both resets and the scan ports on the east edge. All 403 signal pins are on M4 tracks
(pitch 0.048 µm, offset 0.012 µm). The 294 west pins spread over the core's height less 1 µm at
each end, at every 18th track (0.864 µm, against 1.008 µm on the 850 MHz part). The 109 east pins
lie above the link and slot column, at every second track (0.096 µm) from about 256 to 267 µm.
That is the one change the shorter edge calls for: the 850 MHz part spread them over 44 µm above
the same column.

Power grid
----------

The grid is that of the 850 MHz part, laid over the smaller core: the kit's rails on M1 and M2,
M5 straps of 0.12 µm and M6 straps of 0.288 µm at a pitch of 5.4 µm, M5 straps at 2.7 µm over the
macros, and M8 and M9 straps of 1.6 µm at a pitch of 10.8 µm, whose M9 straps are the supply pins
(13 of each rail across 140.2 µm, against 14 on the 850 MHz part). The block draws the same
power, about 91 mW at TT on the workload, of which the SRAM estimates are 83 mW, now on 22% less
area. The static drop below the M9 pins scales with the current per area at unchanged strap
pitches, so sign-off's 0.46% on VDD and 0.65% on VSS (release 1.2, at the slot macros) should
become about 0.46 × 1.29 ≈ 0.6% and 0.65 × 1.29 ≈ 0.85% at most, well within 2.5%. The SRAMs
draw most of the power and keep their area, so the true rise is smaller over the macros and
larger in the channels. Sign-off's analysis of the routed derivative gives the figure.

Placement, clocks, spare cells and scan
---------------------------------------

Placement runs at a target density of 0.60, as on the 850 MHz part. Rows stop 2 µm from every
macro, and a soft blockage 2 µm wide, 2 µm off each macro pin edge, keeps the first placement off
the pin edges so that hold buffers can be put there later (the 850 MHz part kept 3 µm). A context
bank's 138 inputs lie on 44.1 µm of its edge, so the band beside them holds 88 µm², against
50 µm² for five ``BUFx2`` cells (0.073 µm² each) on every input. For a tag macro the figures are
45 and 27 µm².

The clock tree is built as on the 850 MHz part: LVT buffers from the east edge, the macros' clock
pins off the tree while it is built and each macro then clocked about 25 ps before the mean of the
registers, which helps hold at the macro inputs. Hold repair keeps a margin of 5 ps and puts its
buffers where the placement leaves room, mostly in the pin-edge bands.

The derivative holds 1% spare cells as the 1 GHz grade does, for later metal-only changes: 20
groups of 16 cells and a tie cell, spread farthest-first over every channel at least 4 µm from
any macro, with inputs tied low, kept out of every repair, two groups on ``hclk`` and the rest on
``clk``. Their 340 cells take about 40 µm², inside the channels' margin. The spare flops are plain
flops, not scan flops, so the chains, which hold every scan flop, leave them out by design.

Scan is that of the 850 MHz part: eight chains stitched by location after the first global
placement, chains 0 to 6 on ``clk`` balanced to within one flop and chain 7 on ``hclk``, no chain
ending on a synchronizer's first stage.

The derivative keeps the release 1.2 sources unchanged, the hazard window's depth of 24 among
them, so that its RTL and netlist stay those of the 850 MHz part. A shallower window would save
area, but it is a change of the RTL.

Targets of the derivative's floorplan
-------------------------------------

The area limit of 38,000 µm² takes the place of the 850 MHz part's rule of 53% starting
utilization, which would give a die of 48,600 µm² again. The floorplan check holds the derivative
to these figures, and the 850 MHz part and the grade to theirs.

.. list-table:: Floorplan targets
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 850 MHz part and grade
     - Compact derivative
   * - Core
     - 152.658 × 305.370 µm
     - 135.918 × 265.410 µm
   * - Utilization at the floorplan
     - 0.53
     - 0.685
   * - Logic column, update channel
     - 25.78 µm, 22.56 µm
     - 18.2 µm, 16.7 µm
   * - Pin-edge band
     - 3.0 µm
     - 2.0 µm
   * - Macros
     - 8 tag, 8 context, 2 slot, 1 link macro, orientations and columns as in the table above,
       pins on M4 tracks, no row within 2 µm
     - the same
   * - Pins
     - 294 west in pipeline order, 109 east above the link and slot column, at least two
       tracks apart
     - the same
   * - Scan
     - 8 chains, 0 to 6 on ``clk`` within one flop, 7 on ``hclk``, every scan flop on a chain
     - the same
   * - Signal layers
     - M2 to M7
     - the same

Cell and area estimate
======================

The unit counts are those of the synthesized netlist at RTL freeze (commit 0c03566), at the
slow corner on RVT and LVT cells before layout, with ``HAZARD_DEPTH`` at 24. The layout
figures are those of the first routed layout, which was made from an earlier netlist of
21,980 cells.

.. list-table:: Cells per unit
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Area (µm²)
   * - Pipeline (skid buffer, hash, window, tag and context ports, update, queues)
     - 16,123
     - 2,383.7
   * - Wheels, link queue, walkers and reaper
     - 5,343
     - 757.1
   * - Top level
     - 2,059
     - 167.1
   * - Counters
     - 1,785
     - 232.3
   * - Core half of the crossings
     - 516
     - 80.4
   * - AHB-Lite slave and registers
     - 378
     - 61.3
   * - Fabric half of the crossings
     - 206
     - 38.9
   * - Time base
     - 187
     - 25.5
   * - Reset synchronizer
     - 9
     - 1.2
   * - Synthesized netlist
     - 26,606
     - 3,747.7

The first routed layout added about 5,100 cells to its netlist and brought its cell area from
3,256 µm² to 4,140 µm². About 1,570 of the added cells are hold buffers, 1,090 of them on
scan paths and about 180 at macro inputs, about 580 are clock buffers, and the rest repair and
rebuffer long nets. The scan swap adds about 0.07 µm² per flop, the difference between
``SDFHx1`` (0.36 µm²) and ``DFFHQNx1`` (0.29 µm²).

The same synthesis script at 8, 16 and 24 entries gave 20,320, 21,130 and 21,970 cells on an
earlier revision of the RTL, so one window entry costs about 100 cells (15 µm²) and the
allowed range moves the total by about 1,650 cells. The first estimate of the block's size was 50,000
cells. The planned size is now the netlist at RTL freeze, 26,606 cells at the largest allowed
depth of 24 entries, and the ceiling for the block is twice that, 54,000 cells. No logic is
added to approach the first estimate and no function is cut.

.. include:: models.rst
