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
whose room is reserved at issue, so nothing after issue ever stalls.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``pdct``
     - Top level. Reset synchronizers, the time base, counters and the crossings.
   * - ``pdct_pipe``
     - Skid buffer, hash, issue stage with the hazard window, tag table, context store,
       update logic and the result and expiry queues.
   * - ``pdct_wheel``
     - Both timer wheels with their slot macros and the link macro, the link queue, the
       walkers and the reaper. It offers one internal operation at a time to the pipeline.
   * - ``pdct_timebase``
     - Divides ``tick`` by TICK_DIV into the 16-bit slot count ``now``.
   * - ``pdct_counters``
     - The eleven event and timer counters.
   * - ``pdct_ahb`` and the configuration crossing
     - The AHB-Lite slave, the fabric registers and the handshakes to the core.

The SRAMs, clock gates and synchronizers are used only through wrapper modules. Every flop
resets synchronously in its own domain, except the two flops of each reset synchronizer.

Pipeline
========

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - IN
     - 0
     - Two-entry skid buffer on the event port. ``ev_ready`` is a register.
   * - HS
     - 1
     - CRC of the key to bucket and digest, registered. The candidate for issue (event or
       internal operation) is chosen here, and its tag read starts from the HS register.
   * - IS
     - 2
     - Issue. Hazard compare against every window entry, bank and credit checks.
   * - TC
     - 3
     - Four key compares at the tag macro outputs, hit way or first free way, registered.
   * - CR
     - 4
     - Context read at row ``{bucket[8:3], way}`` of bank ``bucket[2:0]``.
   * - CD
     - 5
     - Context data registered through the 8:1 bank select.
   * - UP
     - 6
     - PSN window, retry count, deadlines, last-active time, result and timer requests.
   * - WB
     - 7
     - Context write-back, tag write into the tag write buffer, link request, result or
       expiry word into its queue.
   * - OUT
     - 8
     - ``res_valid`` rises from the result queue.

We register the tag compare before the context address (TC to CR) because tag read, key
compare and the context macro address would otherwise form one macro-to-macro path. That
costs one cycle. The issue decision also stays off the tag macro address, because the tag
read starts from the HS register and the decision only qualifies TC.

Latency is therefore 8 cycles from the accepting edge to ``res_valid``, against the 11
allowed. UP is the longest path and may be split over two cycles, which makes it 9. A hit
that waits one cycle behind another key of its bucket (see Issue rules) adds one more, which
still leaves a cycle in hand.

Issue rules
-----------

All checks at IS come from registers and finish in one cycle. The candidate waits on any of
these:

* Same context. A window entry has the same bucket and digest.
* Tag change. A window entry of the same bucket creates or tears down, or has not yet
  registered its TC outcome. Every internal operation counts as a tag change.
* Internal operation. An internal operation waits on any valid window entry of its bucket,
  whatever its digest. An internal operation has no key, so it cannot use the digest rule.
* Bank conflict. The candidate's context read two cycles later meets the write-back of the
  operation now in CD, in the same bank.
* Credits. No room in the result queue (events), the expiry queue (internal operations), the
  link queue or the tag write buffer.
* Window full.

The tag change rule exists because a create changes which way any key of the bucket gets, so
two creates in one bucket must not both see the same free way. Different keys of one bucket
otherwise pass each other freely.

Tag writes go into a two-entry write buffer per tag group and drain in a cycle in which IS
does not read that group. A stalled candidate would read its group every cycle and keep a
write that it waits for from draining. After a stalled cycle we therefore give that group's
tag port to a pending write, and the candidate reads its tags again before it may issue.

Internal operations take the cycles that events cannot use. That is a cycle with no event, a
cycle in which the event waits, or a bank that the event cannot have. An internal operation
is chosen at HS only with an expiry credit already reserved, and a waiting event replaces an
internal operation that stalls at IS. Back-pressure on the expiry port thus never reaches
the event port. Only while the wheel backlog is over its threshold do internal operations
take one cycle in 16 by force.

Event rate
----------

On random traffic over established contexts the context bank of the candidate matches that
of the operation two stages ahead with a probability of 1/8, so a bank conflict costs one
cycle after eight issues on average. Same-context and same-bucket waits cost about 3%
(estimate). The event rate is then

   850 M/s × 8/9 × 0.97 ≈ 733 M events/s,

which is 8% above the port's worst case of 676 Mpps at 128-byte frames. While the wheels
force one cycle in 16 the rate is 733 × 15/16 ≈ 690 M events/s, still 2% above it. The
hazard window depth does not enter these figures as long as the window does not fill (see
Hazard window).

Hazard window
=============

The window has ``HAZARD_DEPTH`` entries, 16 planned and 8 to 24 allowed. An entry holds a
valid bit, the bucket, the key digest, the operation kind, the way, a tag-change flag and a
TC-done flag. It is allocated at issue and freed when the operation's context write-back is
done and its tag write, if any, has drained from the write buffer.

Six operations can be between IS and WB, and up to four tag writes can wait in the two write
buffers, so at most 10 entries are held. With UP split over two cycles this becomes 11. A
depth of 16 never fills. At a depth of 8 the window fills only while three or more tag writes
wait, which a burst of creates into one tag group can cause, and issue then waits as for a
hazard.

Wheel links need no window entry. The link flag is written in the record at WB, and no later
operation links the same wheel of a context whose flag is set.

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
     - 39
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

Links go to the head of a slot list. All arms of one wheel in one slot time have the same
deadline slot, so each wheel keeps the head and tail of its filling slot in registers and
writes them to the slot macro when the filling slot changes, merging with a list that is
already there. A link is then one write of the context's own row in the link macro, or a
read and a write when the other wheel's link flag is set. The wheel unit finishes each
read-modify-write of a row before any other access to that row. Links wait in a queue whose
credits are taken at IS.

When the slot count enters a slot, the walker of each wheel reads its row and writes it
empty, then walks the detached chain and offers one pop check per node. A relink into the
slot being walked therefore joins the next revolution, and the walker never loops. A link
written into a slot that has already been entered for its deadline goes into the next slot
to be entered, so no expiry is a whole revolution late.

The reaper steps a sweep index over the 2048 context IDs in free cycles and offers a reap
check for each.

Access budgets
--------------

The link macro serves one access per cycle. A link costs one write, or two accesses with the
read-modify-write. A pop check costs one read by the walker, plus a relink when the deadline
is still ahead. One operation issues per cycle and an event links at most one wheel (SEND and
ACK the retransmit wheel, CLOSE the close-wait wheel), so an event needs at most two accesses
and a pop check at most three.

A link needs a clear link flag and only a pop check clears it, so over any long stretch there
are no more links than pop checks, apart from the first link of each context and wheel after
the init sweep. Three accesses per pop check then let the macro carry 850/3 ≈ 283 M pop checks
per second, well above the 850 − 676 = 174 M free cycles per second that events leave at the
port's worst case. A burst of creates needs one write each, because a new context has no
close-wait node, so creates at line rate fit. A burst of CLOSE events on contexts whose
retransmit node is linked needs two accesses each, and after the link queue has filled such a
burst issues at half rate.

Each slot macro serves the detach (a read and a write) and the flush of the filling-slot
registers (a read and a write) once per slot, and a read and a write for each relink that
goes to a slot other than the filling one.

Forced share and backlog threshold
----------------------------------

Without force, internal operations get the 174 M free cycles per second left at the port's
worst case, less their own bank conflicts (one in eight), so about 150 M pop checks per
second. When events come faster than the engine takes them, only the event's waiting cycles
remain, about 850 − 733 = 117 M per second. Forcing one cycle in 16 guarantees 850/16 ≈ 53 M
pop checks per second whatever the event load, at a cost of 6% of the event rate.

The largest pop load is both wheels full, 4096 nodes. Under full event load the forced share
checks them in 4096 × 16 = 65,536 cycles (77 µs). Timer periods whose product with the slot
time is shorter than this make the backlog grow without bound under full event load, so this
is the load limit of the wheels. The backlog threshold is the number of nodes that the free
cycles alone check within one slot time.

Configuration and crossings
===========================

The AHB-Lite registers are in the fabric domain. The core keeps its own copy of the
configuration, loaded through a request and acknowledge handshake. Counter reads travel the
other way through a second handshake and hold the AHB-Lite transfer with wait states.
``core_ready`` is brought to ``hclk`` through a synchronizer.

Each crossing word sits in a holding register without reset. It is loaded only while the
handshake is idle and the other side's synchronized request or acknowledge has been seen low,
and it stays stable until the acknowledge returns. A reset of either domain in mid-transfer
therefore never changes a word while the other side samples it, and each side's handshake
state recovers when the other side is reset. After either reset ends the fabric sends its
whole configuration again.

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

Test
====

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
holds the ``hclk`` flops, so no chain mixes clocks and no lockup latch is needed (latches are
off the approved list). The reset synchronizer flops stay off the chains, and ``test_mode``
takes the reset straight from the pin. Every other flop resets synchronously, because the
kit's scan flops have no asynchronous reset.

Clock gates are ``ICGx1`` cells behind a wrapper, one per pipeline stage group, window entry
group and queue. ``scan_en`` drives their test enable. The wrapper opens the gate while its
domain's reset is low, so every gated flop sees its synchronous reset.

Floorplan
=========

The outline is a portrait rectangle of about 1:2, set at RTL freeze to 53% utilization of
the cell area plus 20,943 µm² of macros. The macro area is

   8 × 16.72 × 42 + 8 × 16.72 × 84 + 2 × 8.36 × 42 + 20.33 × 166.6 ≈ 20,943 µm².

With the cell area of the unit estimate (see Cell and area estimate) the die comes to
(3,660 + 20,943)/0.53 ≈ 46,400 µm², about 152 × 305 µm. At the 50,000 cells of about
0.13 µm² that the requirements name, it would be about 160 × 320 µm.

.. note::

   Die size at RTL freeze: **to be set from the cell area of the first synthesis**. Both
   sizes above are estimates.

The three wide ports are on the west edge and everything else is on the east edge. The data
flow runs from west to east in columns:

#. A logic column next to the ports with the skid buffer, hash, window, issue stage and
   output queues.
#. The tag macros in two back-to-back columns, group 0 in R0 with its pins west and group 1
   in MY with its pins east, each with its four key compares at its pin edge. Context banks
   6 and 7 sit below them.
#. A channel with the update logic.
#. Context banks 0 to 2 in R0 and 3 to 5 in MY, back to back.
#. A channel with the wheel unit.
#. The 2048x39 strip along the east edge in R0 with its pins west, and the two slot macros
   above it.

The tag and context columns are four tag macros and one bank, or three banks, high (252 µm),
and the east column is 166.6 + 42 ≈ 209 µm high. That leaves the north end of the east edge
free for the east pins and the fabric logic. The macro columns take 4 × 16.72 + 20.33 ≈ 87 µm
of the width, so about 73 µm remain for the logic column and the two channels. No macro is
rotated by 90 degrees, because its M4 pins and supply stripes would then run across the M4
direction.

Pin edges
---------

The west edge carries, from south to north in pipeline order, ``ev_data[0..127]``,
``ev_valid``, ``ev_ready``, ``res_ready``, ``res_valid``, ``res_data[0..95]``,
``exp_ready``, ``exp_valid`` and ``exp_data[0..63]``. That is 294 pins over about 320 µm, so
a pitch near 1 µm. The east edge carries AHB-Lite, ``tick``, both clocks, both resets and
the scan ports, about 110 pins, on its free north end. The clock pins are placed there
too, and the macro clock pins hang on the register tree so that macros and flops are
balanced.

Power grid and IR drop
======================

The grid uses the kit's M1 rails, M5 and M6 straps, stubs on M7 and an M8 and M9 mesh whose
M9 straps are the block's supply pins. Signals route on M1 to M7.

Static IR drop must stay within 2.5% per rail, which is 17.5 mV at 0.7 V. The macros draw

   8 × 1.5 + 8 × 2.5 + 2 × 1.0 + 3.0 = 37 mW

(estimates, because the macros have no power model). The logic draws about 10 mW (estimate,
to be replaced by the power from the workload run's activity). At 47 mW the block takes about
67 mA per rail, so the grid from the M9 pins to the worst point must stay below
17.5 mV / 67 mA ≈ 0.26 Ω. The largest local load is a column of three context banks,
7.5 mW or about 11 mA, and the M8 and M9 straps over the macro columns are sized for it.

The block is one level, so the whole 2.5% is its own, measured from its M9 pins.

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
   * - Tag macro output to TC register
     - 240 clock to output, 250 compare, 100 wire
     - 590
   * - HS register to tag macro address and enable
     - 110 clock to output, 200 wire, 165 hold buffers, 55 setup
     - 530
   * - IS hazard compare to the HS and IN enables
     - 115 clock to output, 245 compare, 90 arbitration, 60 gate enable
     - 510
   * - TC register to context macro (up to 180 µm)
     -
     - 440 to 510
   * - UP, PSN window
     - 110 clock to output, 220 subtract, 70 decode, 190 trailing ones, 220 shift and add,
       30 setup
     - 840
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

UP is the tightest path, and it may be split over two cycles. The hold buffers at the macro
inputs are ``BUFx2`` at about 31 ps each, three to five per pin, because the kit's smaller
hold cells are off the approved list.

The approved list removes logic cells below x1 drive, AOI and OAI cells with more than six
inputs, latches outside the clock gates and SLVT sequential cells. SLVT stays at most 32% of
instances, counted without tap, fill and decap cells.

Cell and area estimate
======================

The table counts flops from the field widths and logic from the datapath. Every figure is an
estimate until the first synthesis.

.. list-table:: Cells per unit (estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Flops
     - Logic
     - Cells
     - Area (µm²)
   * - Skid buffer and hash
     - 410
     - 1,150
     - 1,560
     - 220
   * - Issue stage and window (16 entries)
     - 580
     - 1,070
     - 1,650
     - 270
   * - Tag compare and tag write buffers
     - 450
     - 1,950
     - 2,400
     - 300
   * - Context read, update and write-back
     - 1,280
     - 4,720
     - 6,000
     - 790
   * - Result and expiry queues
     - 1,500
     - 1,000
     - 2,500
     - 560
   * - Wheels, link queue and reaper
     - 800
     - 1,300
     - 2,100
     - 360
   * - Time base and counters
     - 380
     - 1,470
     - 1,850
     - 240
   * - AHB-Lite slave, registers and crossings
     - 320
     - 580
     - 900
     - 150
   * - Hold buffers at 1,830 macro input pins
     -
     - 7,300
     - 7,300
     - 530
   * - Repair buffers and clock tree
     -
     - 3,300
     - 3,300
     - 240
   * - Total
     - 5,720
     - 23,840
     - 29,560
     - 3,660

One window entry costs about 65 cells, so ``HAZARD_DEPTH`` over 8 to 24 moves the total by
about ±520 cells. The count from the bit widths is below the planned 50,000 cells, and the
first synthesis decides which figure the floorplan takes. No logic is added to reach a size.
