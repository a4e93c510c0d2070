###################
PDCT interface
###################

The packet-delivery context timer engine (PDCT) keeps up to 2048 peer contexts for one
800 Gb/s port. The packet-delivery pipeline sends it one event per packet, and it returns
one result per event, in event order. Timer expiries and reaps leave on a port of their own.
Software sets the timer periods, the wheel tick and the reaper over AHB-Lite and reads the
counters there.

Clocks and ports
================

The core clock ``clk`` runs at 850 MHz (1.176 ns) and the fabric clock ``hclk`` at 400 MHz
(2.5 ns). The two are asynchronous. In scan shift both run at 100 MHz.

Every port except the resets and the scan inputs is timed to one clock. The budget column
gives the external delay that the block must meet. An input budget is the time after the
clock edge at which the input arrives, and an output budget is the time before the next edge
at which the output must be valid outside. Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output drives 4 fF.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 6 7 8 14 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - Core reset, active low, synchronized inside
   * - ``ev_valid``
     - in
     - 1
     - ``clk``
     - 470 ps
     - Event valid
   * - ``ev_data``
     - in
     - 128
     - ``clk``
     - 470 ps
     - Event word
   * - ``ev_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
     - Event ready, a register output gated by the core reset
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 530 ps
     - Result valid
   * - ``res_data``
     - out
     - 96
     - ``clk``
     - 530 ps
     - Result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
     - Result ready, drives register inputs only
   * - ``exp_valid``
     - out
     - 1
     - ``clk``
     - 530 ps
     - Expiry valid
   * - ``exp_data``
     - out
     - 64
     - ``clk``
     - 530 ps
     - Expiry word
   * - ``exp_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
     - Expiry ready, drives register inputs only
   * - ``tick``
     - in
     - 1
     - ``clk``
     - 590 ps
     - Time base pulses (see Slot count)
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
     - Fabric reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
     - AHB-Lite control
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - 1.25 ns
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - 1.25 ns
     - Transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - 1.25 ns
     - Transfer size
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - 1.25 ns
     - Write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - ``hclk``
     - 1.25 ns
     - Transfer done and response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 1.25 ns
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - 2.5 ns in shift
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 2.5 ns in shift
     - Test mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - 2.5 ns in shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - 2.5 ns in shift
     - Scan chain outputs

The outputs ``res_data``, ``exp_data``, ``hreadyout``, ``hresp`` and ``hrdata`` come straight
from flops. ``ev_ready``, ``res_valid`` and ``exp_valid`` come from flops through a gate that
the core reset closes (see Resets and initialization). The scan budgets are a
quarter of the 10 ns shift period and apply to both clocks.

1 GHz speed grade
-----------------

The 1 GHz grade has the same ports, pins, function and cycle timing, with ``clk`` at 1 GHz
(1.000 ns). Its core budgets keep their shares of the shorter period: 400 ps for the event
inputs and the ready inputs, 450 ps for ``ev_ready`` and the result and expiry outputs,
500 ps for ``tick`` and 250 ps for ``scan_in[6:0]`` and ``scan_out[6:0]`` in the functional
mode. The fabric port, chain 7 and scan shift keep the budgets above. Every bound below that
is given in cycles is the same on the grade, so a bound of 11 cycles is 11 ns there.

Handshakes
----------

The three wide ports use valid and ready. A word is transferred on every rising ``clk`` edge
at which valid and ready are both high. The block places no rule on ``ev_valid`` between
transfers, so the sender may withdraw an event that has not been taken. The block itself
holds ``res_valid``, ``res_data``, ``exp_valid`` and ``exp_data`` stable from the cycle in
which valid rises until the word is taken, unless ``rst_n`` falls first. ``ev_ready``,
``res_valid`` and ``exp_valid`` fall as soon as ``rst_n`` falls, like outputs of flops with an
asynchronous clear, so no handshake completes on the edge that resets the core. A neighbor
that samples them while ``rst_n`` falls must treat that edge as asynchronous, as it treats the
reset itself. A word whose valid falls this way is lost with the other words queued in the
core.

Event word
==========

.. list-table:: Event word ``ev_data[127:0]``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 59:0
     - key
     - Peer key
   * - 91:60
     - psn
     - Packet sequence number
   * - 95:92
     - opcode
     - See the opcode table
   * - 96
     - arm_rto
     - Arm the retransmit timer
   * - 97
     - cancel_rto
     - Cancel the retransmit timer
   * - 100:98
     - mode
     - Delivery mode, stored as the context state at create
   * - 127:101
     -
     - Reserved, ignored

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 15 15 70

   * - Value
     - Name
     - Action
   * - 0
     - LOOKUP
     - Look the key up and change nothing
   * - 1
     - SEND
     - Look up, create the context on a miss, apply the flags
   * - 2
     - ACK
     - Acknowledge a PSN of an existing context, apply the flags
   * - 3
     - CLOSE
     - Start the close-wait timer of an existing context
   * - 4 to 15
     -
     - Reserved, behave as LOOKUP

Contexts and the hash
=====================

A context is found by a CRC-32 of its 60-bit key. The CRC uses the polynomial 0x04C11DB7
with an initial value of 0, no reflection and no final XOR, and takes the key from bit 59
down to bit 0. For each key bit the CRC register ``c`` steps as follows::

   feedback = c[31] ^ bit
   c = {c[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0)

The bucket is ``c[8:0]`` and the digest is ``c[19:9]``. As an example, the key 0x123 gives
``c`` = 0x477951E5, so bucket 485 and digest 1192. Each of the 512 buckets has four
ways, and the context ID is ``{bucket[8:0], way[1:0]}`` (11 bits). A key hits the way whose
tag is valid and holds the same key. A create takes the lowest way whose tag is not valid.

Every context has a state (the mode given at create), a PSN window, a retry count, an arm
bit and a deadline for each timer, a last-active time and an 8-bit generation. The
generation counts the teardowns of that context ID, so the same ID with another generation
belongs to another peer.

Results
=======

Every event gets exactly one result, and results leave in event order.

.. list-table:: Result word ``res_data[95:0]``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - status
     - See the status table
   * - 14:4
     - ctx
     - Context ID, or ``{bucket, 2'b00}`` for MISS and NO_SPACE
   * - 22:15
     - generation
     - Generation of the context
   * - 25:23
     - state
     - Delivery mode stored at create
   * - 29:26
     - retry
     - Retry count
   * - 30
     - rto_armed
     - Retransmit timer armed
   * - 31
     - cw_armed
     - Close-wait timer armed
   * - 63:32
     - base_psn
     - Oldest unacknowledged PSN
   * - 95:64
     - ack_map
     - Bit i set means PSN base_psn + 1 + i is acknowledged

Every field gives the value after the event's update. For MISS and NO_SPACE every field
except status and ctx is zero.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Meaning
   * - 0
     - HIT
     - The key has a context, and the event was applied
   * - 1
     - CREATED
     - A SEND found no context and created one
   * - 2
     - DUPLICATE
     - An ACK named a PSN that was already acknowledged
   * - 3
     - OUT_OF_WINDOW
     - An ACK named a PSN more than 32 past base_psn
   * - 4
     - NO_SPACE
     - A SEND found no context and no free way in its bucket
   * - 5
     - MISS
     - A LOOKUP, ACK or CLOSE found no context

Event processing
================

The slot count ``now`` is the 16-bit time of the timer wheels (see Timer wheels). Every
deadline and idle time is compared modulo 2\ :sup:`16`. A deadline ``D`` is due when
``(now - D) mod 65536`` is less than 32768.

An event, timer check or reap check uses ``now``, the periods and IDLE_TIMEOUT as they stand
after the fourth edge after its issue edge (two edges before an event's result is valid), and
MAX_RETRY as it stands after the fifth.

.. list-table:: Effect of each opcode
   :header-rows: 1
   :widths: 14 14 18 54

   * - Opcode
     - Lookup
     - Status
     - Effect on the context
   * - LOOKUP, 4 to 15
     - hit
     - HIT
     - None
   * - any but SEND
     - miss
     - MISS
     - None
   * - SEND
     - miss, free way
     - CREATED
     - New context (see below)
   * - SEND
     - miss, no free way
     - NO_SPACE
     - None
   * - SEND
     - hit
     - HIT
     - last_active = now, flags applied
   * - ACK
     - hit
     - HIT, DUPLICATE or OUT_OF_WINDOW
     - PSN window rule, last_active = now, flags applied
   * - CLOSE
     - hit
     - HIT
     - rto_armed = 0, cw_armed = 1, cw_deadline = now + CW_PERIOD, last_active = now

A create writes the tag (valid, state = mode, key) and the record with base_psn = psn,
ack_map = 0, retry = 0 and last_active = now. The generation is kept as it is in the record,
and so are both link flags. Both arm bits are cleared and then the flags are applied. A SEND
that hits leaves the PSN window alone. CLOSE ignores the flags.

Timer flags
-----------

The flags act on SEND (create or hit) and on every ACK that hits. First ``cancel_rto``
clears rto_armed. Then ``arm_rto`` sets rto_armed and sets rto_deadline = now +
RTO_PERIOD. With both flags set the timer is re-armed with a new deadline.

An ``arm_rto`` flag is ignored while the retry count is above 0 and at MAX_RETRY or above.
The count rises only with retransmit expiries and returns to 0 when an ACK advances base_psn.
The check uses the count after the event's own window update, so an ACK that advances
base_psn can arm the timer again. This keeps a dead peer from being retried without end.

PSN window
----------

The record holds base_psn, the oldest PSN not yet acknowledged, and ack_map, which marks the
32 PSNs after it. An ACK computes ``d = (psn - base_psn) mod 2^32`` and decides:

#. ``d`` of 2\ :sup:`31` or more names a PSN before base_psn, so the status is DUPLICATE.
#. ``d`` above 32 is OUT_OF_WINDOW.
#. ``d`` from 1 to 32 with ``ack_map[d-1]`` set is DUPLICATE.
#. Every other ACK, ``d = 0`` included, is accepted with status HIT.

An accepted ACK forms the 33-bit word ``ext = {ack_map, 1'b0} | (1 << d)``, in which bit 0
stands for base_psn. Let ``n`` be the number of trailing ones of ``ext`` (0 to 33). Then
base_psn advances by ``n`` and ack_map becomes bits 32 to 1 of ``ext >> n``, filled with
zeros. When ``n`` is above 0 the retry count returns to 0. DUPLICATE and OUT_OF_WINDOW
leave the window as it is but still set last_active and apply the flags.

As an example, take a context with base_psn 1000 and ack_map 0.

.. list-table:: ACK sequence on one context
   :header-rows: 1
   :widths: 12 8 28 10 14 14 14

   * - ACK psn
     - d
     - ext
     - n
     - Status
     - base_psn
     - ack_map
   * - 1002
     - 2
     - 0b100
     - 0
     - HIT
     - 1000
     - 0x2
   * - 1001
     - 1
     - 0b110
     - 0
     - HIT
     - 1000
     - 0x3
   * - 1002
     - 2
     -
     -
     - DUPLICATE
     - 1000
     - 0x3
   * - 1000
     - 0
     - 0b111
     - 3
     - HIT
     - 1003
     - 0x0
   * - 1036
     - 33
     -
     -
     - OUT_OF_WINDOW
     - 1003
     - 0x0
   * - 999
     - 2\ :sup:`32` - 4
     -
     -
     - DUPLICATE
     - 1003
     - 0x0

Timer wheels
============

Slot count
----------

The slot count ``now`` starts at 0 when the core leaves reset. ``tick`` is sampled on every
``clk`` edge, and each cycle in which it is high counts as one pulse. The count advances by one
after every TICK_DIV pulses while CTRL.wheel_enable is set, two cycles after the pulse that
completes the slot. Pulses are not counted while CTRL.wheel_enable is clear or TICK_DIV is 0,
and the pulses already counted in the slot are kept. A new TICK_DIV acts at once, so a slot
ends at the first pulse that brings the pulses counted in it to the new value or above.

There are two wheels, 0 for retransmit and 1 for close-wait, of 256 slots each. A timer with
deadline ``D`` waits in slot ``D[7:0]``. When ``now`` enters a slot, that wheel checks every
timer that waits there. A timer whose deadline is still ahead, because its period is longer
than 256 slots or it was re-armed, is linked again into the slot of its deadline.

A period is added to ``now`` modulo 2\ :sup:`16`, so a period above 32768 slots gives a
deadline that is due at once. Periods must stay at 32768 or below.

Arm, cancel and teardown
------------------------

Each context has, per wheel, an arm bit, a deadline and a link flag. The link flag says that a
node of this context waits on that wheel. A context has at most one node per wheel.

* Arming sets the arm bit and the deadline. A new node is linked only when the link flag is
  clear, and the flag is then set. With the flag already set, the waiting node serves the new
  deadline when it is checked.
* Cancel clears the arm bit only. The node stays on the wheel and is dropped when it is
  checked.
* Teardown (a close-wait expiry or a reap) clears the tag, clears both arm bits and adds one
  to the generation (modulo 256). The link flags are kept, so a node that is still waiting
  is found and dropped, or serves the next context created on that ID.

Each node carries the generation that the context had when it was linked, and a relink
carries the record's generation at the time of the relink.

Pop check
---------

The check of a node reads the context record and acts on the node's wheel as follows.

.. list-table:: Pop check
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Outcome
   * - Arm bit clear
     - The node is dropped and the link flag cleared. The drop counts as stale when the
       node's generation differs from the record's.
   * - Armed, deadline not due
     - The node is linked again into the deadline's slot, and the link flag stays set.
   * - Armed, deadline due
     - An expiry word is sent, the arm bit and the link flag are cleared. A retransmit
       expiry adds one to the retry count (saturating at 15). A close-wait expiry tears the
       context down.

A node whose generation differs from the record's serves the current context when that
context has the wheel's arm bit set. The generation in the expiry word is always the
record's.

The deadline is compared with ``now`` at the edge given under Event processing, so an expiry
never comes before its deadline.

Each wheel enters its slots in order, one after another, as ``now`` advances. A node whose
deadline is at or before the last slot that its wheel has entered (compared modulo
2\ :sup:`16`) goes into the next slot to be entered instead of its own. As an example, take
``RTO_PERIOD`` = 0. The deadline equals ``now``, whose slot has been entered, so the node
goes into slot ``now + 1`` and expires one slot late. Without this rule it would wait a whole
revolution. When the checks of every slot finish within that slot's time, an expiry comes in
the slot of its deadline, or one slot later in this case.

Slots are entered in order and never skipped. When slots pass faster than a wheel can enter
and walk them, its expiries come late, but none is lost while the lag stays below 32768
slots. A re-arm that moves the deadline earlier while the node waits (possible only after a
period was lowered) expires when the node's slot is reached, not at the new deadline.

Reaper
------

Every time the slot count advances, the reaper sweeps all 2048 context IDs once, offering
one reap check at a time. The IDs are not taken in numeric order (the plan gives the order),
so checks of one bucket never come in a row. A slot step during a sweep starts the next
sweep when the current one ends. A context whose tag is valid, with both arm bits clear and
with ``(now - last_active) mod 65536`` at IDLE_TIMEOUT or above, is torn down and reported
with an expiry word of kind REAP. IDLE_TIMEOUT must stay at 32768 or below, because a context
is reaped only when a sweep finds its idle time, modulo 65536, at IDLE_TIMEOUT or above.

Clearing CTRL.reap_enable or setting IDLE_TIMEOUT to 0 pauses the sweep, which resumes where
it stopped. A reap check already offered when CTRL.reap_enable is cleared may still tear down
its context. Reap checks already offered when IDLE_TIMEOUT becomes 0 reap nothing, so their
contexts wait for the next sweep. No context is reaped while IDLE_TIMEOUT is 0.

Pop checks go before reap checks, and the two wheels take turns.

Expiry word
-----------

.. list-table:: Expiry word ``exp_data[63:0]``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 RETRANSMIT, 1 CLOSE_WAIT, 2 REAP
   * - 5:2
     - retry
     - Retry count, after the increment for RETRANSMIT
   * - 16:6
     - ctx
     - Context ID
   * - 24:17
     - generation
     - Generation of the context, before any teardown increment
   * - 56:25
     - base_psn
     - Oldest unacknowledged PSN
   * - 63:57
     - now
     - Bits 6 to 0 of the slot count at the check

Registers
=========

The registers are 32-bit words on AHB-Lite at ``haddr[11:0]``. Bits outside the listed fields
read as 0, and writes to them are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x3
     - [0] wheel_enable, [1] reap_enable
   * - 0x004
     - STATUS
     - RO
     -
     - [0] core_ready, [1] config_pending
   * - 0x008
     - TICK_DIV
     - RW
     - 1
     - [15:0] tick pulses per slot
   * - 0x00C
     - RTO_PERIOD
     - RW
     - 16
     - [15:0] retransmit period in slots
   * - 0x010
     - CW_PERIOD
     - RW
     - 64
     - [15:0] close-wait period in slots
   * - 0x014
     - IDLE_TIMEOUT
     - RW
     - 1024
     - [15:0] idle time in slots before a reap, at most 32768, 0 stops the reaper
   * - 0x018
     - MAX_RETRY
     - RW
     - 7
     - [3:0] retry count at which arming stops
   * - 0x100 + 4i
     - COUNT[i]
     - RO
     - 0
     - [31:0] counter i, see the counter table

STATUS.core_ready is set when the core is out of reset and its init sweep is done.
STATUS.config_pending is set while the core copy of the configuration may differ from the
fabric registers, that is after a write, during a reset of either side and until the
registers have crossed. Both are synchronized to ``hclk``.

The core uses its own copy of the configuration. A write updates the fabric register at once
and is carried to the core copy by a handshake. The six registers cross as one word, so the
core copy changes all at once, and a write made during a transfer is sent in another one.
After either reset ends the fabric sends its whole configuration again, so the core copy
always ends equal to the fabric registers.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 90

   * - i
     - Counts
   * - 0
     - Events accepted
   * - 1
     - Creates
   * - 2
     - Hits (status HIT, DUPLICATE or OUT_OF_WINDOW)
   * - 3
     - Duplicates
   * - 4
     - Out-of-window ACKs
   * - 5
     - NO_SPACE results
   * - 6
     - Retransmit expiries
   * - 7
     - Close-wait expiries
   * - 8
     - Reaps
   * - 9
     - Stale drops
   * - 10
     - Stall cycles, in which an event waited at issue or in the skid buffer before it

The counters are 32 bits wide, wrap, and live in the core. Only the core reset clears them.
A read returns the value either before or after the increment of the cycle in which the core
samples it.

AHB-Lite responses
------------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY and do nothing.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - Write or read of CTRL, TICK_DIV, the periods, IDLE_TIMEOUT or MAX_RETRY, or read of
       STATUS
     - OKAY with no wait state
   * - Read of COUNT[i]
     - OKAY after wait states while the value crosses from the core
   * - Read of COUNT[i] while STATUS.core_ready is 0
     - ERROR after one wait state
   * - Write to STATUS or COUNT[i]
     - ERROR, nothing changes
   * - ``hsize`` other than 2, an address with ``haddr[1:0]`` not 0, or an address outside the
       map
     - ERROR, nothing changes

An ERROR response takes two cycles, with ``hresp`` high in both and ``hreadyout`` low in the
first. During wait states ``hreadyout`` is low and ``hresp`` is low.

At 400 MHz ``hclk``, with ``clk`` at 850 or 1000 MHz, a counter read takes five wait states,
or up to eight right behind another counter read while the handshake returns to idle. For
eight ``hclk`` cycles after ``hresetn`` is released the crossing settles, and a counter read in
that time waits until it has (about 12 wait states in the first cycle). A read of a register
right behind a write to it returns the new value.

Throughput and latency
======================

The event port takes one event per cycle. A cycle is lost only when the event at issue has to
wait, for one of these reasons:

* an earlier event of the same context has not yet reached its update,
* an earlier SEND, timer check or reap of the same bucket may still change a tag,
* its context read would meet the write-back of the operation issued four cycles before it,
  in the same bank (behind a run of write-backs to one bank it waits one cycle for each),
* the result queue, the link queue or the tag write buffer of its tag group has no room (the
  tag group of bucket ``b`` is ``b[8]``),
* it waited on the window in the cycle before and a tag write of its group is pending, which
  then takes the tag port for one cycle,
* the hazard window is full,
* a timer check takes the issue slot by force (one choice in 16, and only while a wheel is
  behind), which holds the event for at most two cycles in all (see Forced turns),
* a forced timer check is due and has not issued, and the event is of the check's bucket,
* a forced timer check is owed its turn and has not issued, and the event would take the
  check's last link credit (a pop check) or the last tag credit of the check's group,
* a forced timer check of its tag group is due and waits on the hazard window, or is owed its
  turn and has no tag credit, and a tag write of that group is pending, which then takes the
  tag port for one cycle.

On random traffic over established contexts this gives about 733 M events/s, against the
port's worst case of 676 M packets/s. The plan derives this figure.

Once the link queue is full, n events that may link (an ACK or SEND with the arm flag, or a
CLOSE) are accepted within the link steps of their links plus 12 cycles, with the link step of
Latency of each event. With a wheel behind and no slot entry in between, that is at least one
such event in four cycles (212 M/s).

While no wheel is behind and the slot count stands still, links leave the full queue exactly
one link step apart, and the events that wait for their credits are accepted at the same pace
on average. The port may take two of them in successive cycles, because the skid buffer holds
one more. With every step equal, m such events in a row, taken once the queue has filled, are
accepted over m - 1 steps within two cycles either way. With steps of 3, for example, they
can come 1, 3, 5, 1, 3, 5 ... cycles apart. Links into the filling slot keep pace with the
event port, so n events that link into it, offered one per cycle, are accepted in n - 1 cycles.

An event that does not wait at issue has its result valid (``res_valid`` high) from the
seventh rising edge after the edge that accepted it, as long as the result queue ahead of it
drains. The bound is 11 cycles. Two different keys of one bucket that both hit and are
accepted back to back meet it too. The second waits behind a SEND only until the SEND's tag
compare is done, and otherwise only for bank conflicts and a tag-port yield, so its result
comes at the latest on the eleventh edge.

Timer checks and reaps can hold an event for longer. Say an event of bucket ``b`` reaches
issue while a timer check or reap of bucket ``b`` is in the hazard window. The event then
waits until that check has been written back, about 6 cycles after the check issued. If the
check tears the context down (a close-wait expiry or a reap), the event waits on until the
teardown's tag write has reached the tag table. Every event accepted after it waits behind
it in order. A check takes the issue slot ahead of an event already waiting at issue only in
another bank, and so in another bucket, except in a forced turn. The wait therefore falls on
an event that reaches issue after the check, or behind a forced check. Latency of each event
gives the bound of every event with these waits.

Forced turns
------------

While a wheel is behind, the operation in the offer register (a pop check, or a reap check
that held the register when the wheel fell behind) is owed a forced turn once 15 events have
issued, each while an operation was in the offer register and a wheel was behind, since the
last internal operation issued, and the check holds its expiry credit (the expiry queue has
room). The turn is due from the first cycle in which the check also holds its tag credit and,
for a pop check, a link credit. It stays owed, and once due stays due, until the check
issues. A link that enters the queue holds a second credit for the edge after it entered
(Latency of each event, row Link credits), but not against an owed check: a pop check whose
turn is owed counts that link once, so a credit that the check holds stays with it in that edge
too. While its turn is not owed the check counts the link as the events do. While it is owed,
the events leave the check what it needs:

* an event leaves the check the last link credit, when the check is a pop check, and the
  last tag credit of the check's tag group, and waits at issue where it would need it,
* while the check has no tag credit, an event of its tag group gives way to each pending tag
  write of that group, one cycle a write.

While it is due, in addition:

* an event of the check's bucket ``b`` waits at issue until the check has issued,
* an event of the check's tag group gives way to each pending tag write of that group while
  the check waits on the hazard window, one cycle a write.

The force holds the event at issue for the cycle in which the check issues. It holds no event
while the check meets a bank conflict. When the check meets the hazard window in its first
forced cycle, the event is held for that cycle too, and then goes on while the check waits.
The check waits until its bucket has no entry left in the hazard window, about 6 cycles after
the last operation of bucket ``b`` issued, or longer when one of them writes a tag. A due
check issues within 20 cycles. An owed check issues within 28 cycles of the first cycle in
which it is owed, plus 6 cycles for each slot entry of a wheel in that time, whatever the
traffic at the event port. When the check sends an expiry word, that word is valid from the
seventh rising edge after the check issued, as long as the expiry queue ahead of it drains.

An event of bucket ``b`` held by the turn waits until the check has issued and then, like any
event behind a check of its bucket, until the check has been written back. An event that needs
the last link credit or the last tag credit of the check's group waits until a credit other
than the check's is free, at the latest until the check has issued and a credit has come back
for itself. The events behind either wait in order. Any other event loses at most two cycles to
a forced turn itself, plus one cycle for each tag write of its group that drains ahead of it, at
most five while the check waits on the window and one while the check is owed without a tag
credit.

As an example, take a wheel that is behind with one due node of context ``c`` in bucket
``b``, a link queue that is full because every event arms a timer, and events of bucket
``b`` among them. The check of ``c`` gets its turn after 15 more events. Link credits then
come back one at a time as the queue drains. The turn comes due with the first credit that
comes back, and that credit stays with the check, also in the edge after each link that
enters the queue, so an event that links waits for a second one. The events of bucket ``b``
wait too, the check's window entries drain, and the expiry of ``c`` is valid at most 27 cycles
after the turn came due.

Latency of each event
---------------------

Every event has its own latency bound, 11 cycles when it meets no contention, which grows by
the waits that apply to it. The bound is found in acceptance order from an edge ``t`` of each
event, in an edge count in which the edge that accepted the event is ``a``.
Each rule below raises ``t`` to a value, or adds to it. The start ``s`` is ``t`` after the first
row. For an earlier event, ``t`` is also at most six edges before its result became valid,
since a result is valid six edges after its event issued.

.. list-table:: Edge ``t`` of an event
   :header-rows: 1
   :widths: 24 76

   * - Term
     - Rule
   * - Start
     - At least ``a + 1``, one more than ``t`` of the event before it, and two more than the
       edge at which the result of the eighth event before it left the result port.
   * - Same context
     - At least 5 more than ``t`` of the last earlier event of the same key.
   * - Same bucket
     - At least 2 more than ``t`` of an earlier SEND of another key in the bucket that did not
       create. Behind a create in the bucket whose tag write may still wait in the buffer (see
       below), at least ``s + 11``: the event gives the tag port to the buffer from its second cycle at
       issue, up to five writes drain ahead of it, up to four internal operations of the group
       may take the port meanwhile, and the event reads its tags again before it issues.
   * - Tag credits
     - For a SEND, at least 13 more than ``t`` of the fifth earlier tag write of its group
       (creates, and teardowns by close-wait expiries and reaps, whose ``t`` is taken 7 edges
       before their expiry word was valid), and at least ``s + 6`` while that write may still
       wait in the buffer.
   * - Link credits
     - For an event that may link (an ACK or SEND with the arm flag, or a CLOSE), at least the
       edge at which the sixteenth-latest credit of the earlier events that may link came back.
       A link enters the queue 6 edges after its event issued. Links leave the queue in order,
       each no earlier than 7 edges after its event issued and
       at most one link step after the link before it. A credit is back one edge after its
       link left, and every link that enters the queue holds a second credit for the edge
       after it entered. A link step is 1 cycle into the filling slot and 3 for a
       read-modify-write, a link into another slot, or a link that is both. It grows by 1
       while a wheel may be behind (its walker then shares the link macro) and by 6 for each
       slot step in between, in which both wheels enter their next slot. With
       no wheel behind and no slot step, the step is exact. Each wheel has at most one filling
       slot. A link into another slot makes that slot the filling slot when the wheel has none,
       or when the wheel's previous link into another slot went to the same slot, and the
       walker's entry into the filling slot gives it up. A link with 15 later links behind it
       has left by the time any later event that may link issues, since that event holds one
       of the 16 credits. An event that may link but links nothing (a miss, or an arm ignored
       at MAX_RETRY) has its credit back 8 edges after it issued.
   * - Bank
     - One more for each of the four events before it that lies in its context bank (bucket
       bits 2 to 0) and writes its context back (a create, and every SEND, ACK and CLOSE that
       finds its context, with result HIT, DUPLICATE or OUT_OF_WINDOW).
   * - Internal operations
     - While a wheel may be behind, 2 more for a forced turn, once in any 15 events in a row,
       plus one for each tag write of its group that drains ahead of a waiting forced check (at
       most 5). One more for a bank conflict with an internal operation, while a timer check or
       reap may be under way. For an event of a bucket that a timer check or reap may hold, 13
       more, or 33 while a wheel may be behind, since the event of a due forced check's bucket
       first waits up to 20 cycles for the check to issue.
   * - Kept credits
     - While a wheel may be behind, for an event that may link and for a SEND of a tag group
       that has a node on a wheel whose walk may not have ended, at least ``s + 35`` plus 6
       for each slot entry of a wheel until its result is valid. Such an event may need a credit
       that an owed check keeps, and then waits up to 28 cycles plus 6 for each slot entry until
       the check has issued, and 7 more until a credit comes back for itself.

A timer check may hold a bucket when one of its contexts has a node on a wheel whose slot has
been entered and whose walk may not have ended, and every bucket while a reaper sweep may be
running. A tag write may still wait in the buffer for 64 cycles after its create was accepted
or its teardown's expiry word became valid, and beyond that for as long as its group has been
read in every cycle since. A write drains in the first cycle in which its group is not read,
so the longer wait needs a candidate of that group at issue in every cycle, none of them
stalled. Events of one tag group at one per cycle can do that for as long as they last, and
an owed forced check of the group ends it (see Forced turns). The
bound is ``t - a + 10`` cycles, or one more than the edge at which the result of
the event before it left the port, counted from ``a``, where that is later. It equals 11
exactly when ``t = a + 1``. An event issues at the latest on edge ``t + 4``, so its result
meets the bound while the result queue drains. An event whose result comes later than its
bound breaks the specification.

The rules hold for the specification's HAZARD_DEPTH of 14 to 24, at which the hazard window
never fills (*Crimson-PDCT specification*, section Hazard window).

Back-pressure on one output port never stops the other. While ``exp_ready`` is low the event
port goes on at the rate above, and timer checks and reaps wait once the expiry queue is
full. While ``res_ready`` is low the event port stops once the result queue and the skid
buffer are full, and timer checks and reaps go on.

Observation points
------------------

Verification may observe the pipeline's issue register in place of the allowances for
internal operations, since the ports cannot show where timer checks and reaps take the issue
slot. These signals of ``pdct_pipe`` are observation points of the RTL only. They are not
ports and have no timing budget.

.. list-table:: Observation points in ``pdct_pipe``
   :header-rows: 1
   :widths: 30 70

   * - Signals
     - Meaning
   * - ``issue_internal``, ``iop_kind``, ``iop_ctx``, ``alloc_index``, ``force_now``
     - A timer check or reap enters the issue register, with its kind, context, window entry
       and whether it took a forced turn. Its edge is the operation's issue edge.
   * - ``wb_valid``, ``wb_internal``, ``wb_teardown``, ``wb_link``, ``wb_entry``,
       ``drained``, ``drained_entry``
     - The operation's write-back, its teardown and link, and the drain of its tag write,
       which end its window entry.
   * - ``hs_valid``, ``issue_event``, ``read_grant``, ``force_owed``, ``force_wait``,
       ``force_reserve``, ``force_credit``, ``link_spare``, ``tag_credit_ok``,
       ``tag_credit_spare``
     - The edges at which a forced turn keeps the event at issue, and why.

With the issue observed, the row Internal operations of the table above reads as follows. An
event waits for each timer check or reap of its bucket that issued ahead of it until that
operation's window entry has ended, plus two edges. It loses one edge to each edge at which a
forced turn held it, and one to each write-back of an operation in its context bank that
meets its context read. Operations count as holders in the tag-credit and link-credit rules
from their issue edge. An event that a forced turn held for a credit that the check keeps has
``t`` at least one more than the check's issue edge, when the check issued by ``t``, and
otherwise needs one credit more than those rules ask. The row Kept credits then does not
apply.

Resets and initialization
=========================

Each clock domain has its own reset, and no port takes a transfer while the logic behind it
is in reset. Both resets act on the flops synchronously, so each must be held low for at
least two cycles of its running clock.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 12 36 26 26

   * - Reset
     - What it does
     - What survives
     - Ports accept again
   * - ``rst_n``
     - Every core flop resets. Events in flight and queued results and expiries are lost.
       The slot count and the counters clear, and the core copy of the configuration
       returns to the reset values until the fabric sends its registers. The init sweep
       after the release clears the tag table, the context records and the wheels.
     - The fabric registers and the AHB-Lite slave, which goes on serving transfers.
     - The event port at the 260th ``clk`` edge after the release. Counter reads once
       STATUS.core_ready is set.
   * - ``hresetn``
     - The fabric registers return to their reset values and the AHB-Lite slave goes idle
       with ``hreadyout`` high. A counter read in progress is dropped. After the release the
       reset values are sent to the core.
     - Every context, timer, queued word and counter in the core, and events in flight.
     - AHB-Lite in the first ``hclk`` cycle after the release. The core ports never stop.

``rst_n`` is asserted asynchronously and released through a synchronizer in ``clk``. While
it is low, and through the init sweep after its release, ``ev_ready``, ``res_valid`` and
``exp_valid`` are low and ``res_ready``, ``exp_ready`` and ``tick`` are ignored. The init
sweep takes 256 cycles. It clears every tag, writes every context record to zero (so every
generation restarts at 0) and empties every slot of both wheels. ``ev_ready`` rises with the
260th rising edge of ``clk`` after ``rst_n`` is released (two for the synchronizer, 256 for
the sweep and two to start the pipeline), and STATUS.core_ready follows in ``hclk``. The
configuration from the fabric reaches the core within the sweep whenever ``hclk`` is running
and ``hresetn`` is high, so the first event already sees it.

``hresetn`` is released on an ``hclk`` edge and is used without a synchronizer, so a transfer
in the first ``hclk`` cycle after the release is taken. STATUS.core_ready reads 0 for the
first two cycles after the release while its synchronizer refills, and the reset values reach
the core copy about a dozen ``hclk`` cycles later.

AHB-Lite during a core reset
----------------------------

The fabric side goes on while ``rst_n`` is low. Writes to the configuration registers get
OKAY and update the fabric registers, and they reach the core after its release. STATUS reads
OKAY with core_ready 0 and config_pending 1. A counter read gets ERROR. A counter read that
was waiting when the core reset began ends with OKAY and the value read before the reset if
the core's acknowledge was caught in ``hclk`` before the reset took it down. The fabric
checks the acknowledge before STATUS.core_ready, so such a read never gets ERROR. Otherwise
the read ends with ERROR once the fabric sees STATUS.core_ready fall. An acknowledge given
less than one ``hclk`` cycle before the core reset may or may not be caught, so that read can
end either way.

Where requests meet
===================

The block takes its requests in a fixed order (events in acceptance order, timer checks and
reaps in the order they issue), and every outcome below equals that of handling the requests
one at a time in their issue order. Where two sources feed the issue stage, the order between
them is free, and the table says so.

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Two events of one context
     - The later one waits at issue until the earlier one is about to write its context
       back, and until its tag write has reached the table if it created the context. It
       sees every change of the earlier one. Back-to-back events of one context issue five
       cycles apart.
   * - Two events of different keys in one bucket
     - The later one waits only behind a SEND until its tag compare is done, and behind a
       create until its tag write has reached the table. Two SENDs that both create take the
       two lowest free ways in order, and when only one way is free the later one gets
       NO_SPACE.
   * - Two operations on one context bank
     - An operation whose context read would meet the write-back of another in the same
       bank waits one cycle at issue. The outcome does not change.
   * - Tag write buffer
     - A create or teardown writes its tag through a five-entry buffer per tag group. An
       operation of the same bucket waits until the write is in the table. When the buffer
       has no room, issue waits.
   * - Wheel row read-modify-write
     - A node's link row holds both wheels' pointers. A link that must keep the other
       wheel's pointer reads and writes the row before any other access to that row, so
       both pointers survive.
   * - Link into the slot being walked
     - The wheel empties a slot's list when it enters the slot and then walks the nodes it
       took. A node linked into that slot afterwards, with a deadline a revolution ahead,
       waits for the next revolution.
   * - Relink just after the slot was entered
     - A node whose deadline is at or before the last slot its wheel has entered goes into
       the next slot to be entered, so no expiry is a revolution late.
   * - Links and walkers on the link macro
     - Link writes and the reads of both walkers share one port by turns. This changes when
       a node is written or checked, never the outcome of a check.
   * - Reap check and an event of the same context
     - A reap check waits while any earlier operation of its bucket is in the pipeline, and
       an event waits behind a reap check of its bucket. Which of the two issues first is
       free. An event handled first makes the context active, so the reap check finds it not
       idle. A reap handled first tears the context down, and the event then sees a miss.
   * - Pop check and an event of the same context
     - The same waiting rules apply, and the order is free. An event that re-arms first
       moves the deadline, and the check then puts the node back. A check that expires first
       clears the link flag, and the event's arm then links a new node.
   * - Two checks of one context
     - A retransmit check, a close-wait check and a reap check of one context are handled
       one at a time, in issue order.
   * - AHB-Lite access during a core reset
     - See AHB-Lite during a core reset.
   * - Reset of one side during a crossing
     - A configuration transfer is dropped or completes whole, so the core copy never holds
       a mixture of two words. After either reset the fabric sends the whole configuration
       again. A counter read ends as described under AHB-Lite during a core reset.
   * - Configuration write and events
     - Each event takes the core copy at the edges given under Event processing, and the
       order against the event stream is free. An event can see a new MAX_RETRY with the
       periods of the copy before.
   * - Counter read and an increment
     - The read returns the value before or after that cycle's increment, and the order is
       free.
   * - Expiries of one slot
     - The checks of one slot, and so their expiries, come in no fixed order.
   * - Results and expiries
     - Each port keeps its own order. There is no order between the two ports.
