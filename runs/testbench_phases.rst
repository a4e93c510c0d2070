.. list-table:: Preconditions of the directed phases
   :header-rows: 1
   :widths: 10 18 7 22 20 23

   * - Test
     - Phase
     - Releases
     - Precondition
     - How it is set up
     - Message that asserts it
   * - every test
     - ``probe_timers`` (after resets and in ``registers``)
     - all
     - two new contexts, one with an armed retransmit timer and one in close-wait
     - keys from ``fresh_key``, contexts and both timers checked after the drain
     - ``probe: key K has no context``, ``probe: the retransmit timer is not armed``, ``probe: the close-wait timer is not armed``
   * - workload
     - workload (``workload: N contexts``)
     - all
     - a non-empty pool to draw traffic keys from
     - ``create_contexts(1100)``, then checked
     - ``workload: N contexts in the pool, 1 needed``
   * - create_burst
     - create burst
     - all
     - established peers for the warm-up
     - ``create_contexts(100)``, then checked
     - ``create burst: N contexts in the pool, 1 needed``
   * - expiry_burst
     - expiry burst (``N timers due at slot S``)
     - all
     - every new context of the burst has an armed retransmit timer and no other timer is armed
     - counted through the model after the creates
     - ``expiry burst: N new contexts and M armed timers, expected as many of each``
   * - expiry_burst
     - forced turns against SENDs of quiet buckets
     - all
     - context 296 without a timer, 48 due buckets, at least two quiet keys and some LOOKUP keys
     - context 296 created if missing, buckets found through the model
     - ``expiry burst: no context 296 free of timers`` (kept), ``expiry burst: N due buckets, N quiet keys and N LOOKUP keys for the forced turns``, ``expiry burst: forced turns: key K has no context``
   * - expiry_burst
     - a forced check behind a pending tag write
     - all
     - an unlinked bucket with a context and a free way, 39 due nodes and 64 LOOKUP keys of its tag group
     - found through the model
     - ``expiry burst: no bucket with a context and a free way``, ``expiry burst: N due nodes and N LOOKUP keys for the pending tag write`` (kept)
   * - expiry_burst
     - a lone check with no free cycle
     - all
     - no armed timer left, a context and 64 LOOKUP keys of its tag group
     - waits up to 40 slots for the timers, context found through the model
     - ``expiry burst: N timers left before the lone check``, ``expiry burst: no context for the lone check``, ``expiry burst: only N LOOKUP keys for the lone check`` (kept)
   * - expiry_burst
     - a forced check with a full link queue
     - 1.1, 1.2
     - an unlinked context, closable contexts in the other banks and 64 LOOKUP keys
     - found through the model
     - ``expiry burst: no context for the check with a full link queue``, ``expiry burst: N contexts to close and N LOOKUP keys for the full link queue`` (kept)
   * - expiry_burst
     - a forced check with a full link queue, order LLBLB (release 1.6 testbench)
     - 1.6
     - as the phase above, with 240 closable contexts
     - found through the model
     - the same messages as the phase above
   * - expiry_burst
     - an owed check whose tag group LOOKUPs read in every cycle
     - 1.2
     - an unlinked context, creates in five banks with free ways, 64 LOOKUP keys
     - found through the model
     - ``expiry burst: no context for the owed check``, ``expiry burst: N creates and N LOOKUP keys for the owed check`` (kept)
   * - expiry_burst
     - a SEND at the last tag credit of its group beside a waiting check
     - 1.2
     - per round an unused unlinked context, creates with free ways, a SEND key and LOOKUP keys
     - found through the model
     - ``expiry burst: no context for the check beside the last tag credit`` and the count messages of that phase (kept)
   * - timers
     - cancel then re-arm
     - all
     - two new contexts whose retransmit timers are armed before the cancel
     - ``fresh_key``, armed state checked after the drain
     - ``cancel then re-arm: no key with 1 free way in 1000 draws``, ``cancel then re-arm: key N has no armed timer to cancel``
   * - timers
     - teardown then reuse with a linked node
     - all
     - two keys in empty buckets, so that each comes back on its old context
     - ``fresh_key(..., 4)`` in place of an unbounded loop
     - ``teardown then reuse: no key with 4 free ways in 1000 draws``, ``teardown then reuse: key K has no context``
   * - timers
     - period over 256 slots
     - all
     - twelve new contexts
     - ``fresh_key``, contexts checked after the drain
     - ``long period: no key with 1 free way in 1000 draws``, ``long period: N of 12 keys have no context``
   * - timers
     - contexts on both wheels
     - all
     - 24 new contexts before the ACKs
     - ``fresh_key``, contexts checked before the ACKs
     - ``both wheels: N of 24 keys have no context``
   * - timers
     - zero period
     - all
     - a new context
     - ``fresh_key``, ``record_of``
     - ``zero period: no key with 1 free way in 1000 draws``, ``timers: zero period: key K has no context``
   * - timers
     - relink just after the slot was entered
     - all
     - 200 new contexts per round
     - ``fresh_key`` with way claims, contexts checked after the drain
     - ``relink: no key with 1 free way in 1000 draws``, ``relink: N of 200 keys have no context``
   * - timers
     - MAX_RETRY
     - all
     - the limit of 2 in the core copy, a new context armed with no retry
     - ``fresh_key``, context, arm and retry checked before the expiries, the phase stops after its own message when no context was made
     - ``MAX_RETRY: no key with 1 free way in 1000 draws``, ``MAX_RETRY: key K has no context``, ``MAX_RETRY: the first SEND created no context, phase not run``, ``MAX_RETRY: new context C has armed A retry R, expected armed with no retry``, ``MAX_RETRY: the core copy holds N, 2 written``
   * - timers
     - slot entered from the fill buffer
     - all
     - three new contexts
     - ``fresh_key``, contexts checked after the drain
     - ``fill buffer: N of 3 keys have no context``
   * - timers
     - link steps with the time base stopped
     - 1.2
     - no wheel behind and the reaper off, 122 keys in buckets of their own with a free way and the bank stepping from key to key, each context with the nodes its run needs
     - waits up to 20000 cycles for the walkers, keys drawn through the model (at most 100000 draws), node flags checked in the model before each run
     - ``link steps: a wheel may still be behind with the time base stopped``, ``link steps: the reaper is on, its checks would share the issue slot``, ``link steps: no bucket of bank B left with a free way``, ``link steps: key K has no context without nodes``, ``link steps: key K has no context with only its close-wait node linked`` (and the same for the retransmit node), ``link steps: key K lost its close-wait node``, ``link steps: the slot count moved while the time base was stopped``
   * - timers
     - fast slots with arms at the port rate
     - all
     - a chain of 24 nodes and the expiry port held for 400 cycles before the arms
     - set up in the phase
     - the rate floor from the stated link steps (1.2) and the stop limit
   * - buckets
     - four ways and NO_SPACE
     - all
     - an empty bucket
     - checked through the model
     - ``buckets: bucket B holds N contexts before the fill``
   * - buckets
     - full bucket refuses new keys
     - all
     - a bucket with four live ways and no node on a wheel
     - found through the model
     - ``buckets: no full bucket in the model``, and the checks of the phase (see below)
   * - buckets
     - back-to-back hits in one bucket
     - all
     - eight live contexts, four in each of two buckets
     - checked after the creates
     - ``buckets: back-to-back hits: key K has no context``
   * - buckets
     - second event right after a create
     - all
     - 40 keys per tag group, each made in a bucket with two free ways
     - model filter on every create (kept)
     - unchanged, the filter makes each create succeed
   * - buckets
     - one context back to back
     - all
     - the first key of group 0 still has its context
     - checked
     - ``buckets: one context back to back: key K has no context``
   * - buckets
     - ACK pairs among creates of one tag group
     - all
     - the 40 keys of group 0 are live
     - checked
     - ``buckets: ACK pairs: N of 40 keys have no context``
   * - buckets
     - ACK pair on an upper window entry
     - all
     - keys on entries 5 to 7 in both groups
     - found through the model
     - ``buckets: only N and N keys for the upper window entries`` (kept)
   * - buckets
     - bank conflict distance
     - all
     - two established contexts without timers in one bank
     - found through the model
     - ``buckets: no two established contexts in one bank for the bank distance`` (kept)
   * - races
     - expiry port held low
     - all
     - no expiry taken yet in the run, a traffic pool, 64 new contexts with armed timers
     - checked, ``fresh_key`` for the timer keys
     - ``races: N expiries taken before the expiry port was held``, ``races: N contexts in the pool, 1 needed``, ``races: expiry port held low: key K has no context``
   * - races
     - reap checks against events
     - all
     - a sweep that reaps inside the window
     - checked after the window
     - ``races: no reap in 6000 cycles of the reap race``
   * - races
     - pop checks against events
     - all
     - 48 new contexts with armed timers per round
     - ``fresh_key``, contexts checked after the drain
     - ``races: pop checks: no key with 1 free way in 1000 draws``, ``races: pop checks: N of 48 keys have no context``
   * - reaper
     - idle sweep (before ``reap_enable clear``)
     - all
     - at least 170 contexts for the ACK, LOOKUP and SEND groups
     - checked after ``create_contexts(300)``
     - ``reaper: N contexts in the pool, 170 needed``
   * - reaper
     - reap_enable clear
     - all
     - idle contexts that a running reaper would take
     - checked after the creates
     - ``reaper: reap_enable clear: N contexts in the pool, 1 needed``
   * - reaper
     - IDLE_TIMEOUT zero
     - all
     - as above
     - checked after the creates
     - ``reaper: IDLE_TIMEOUT zero: N contexts in the pool, 1 needed``
   * - reaper
     - no sweep without a slot step
     - all
     - as above
     - checked after the creates
     - ``reaper: no sweep without a slot step: N contexts in the pool, 1 needed``
   * - registers
     - reset values
     - all
     - the fabric and core just out of reset
     - ``start_up``
     - the register checks themselves
   * - registers
     - fields and masks
     - all
     - the bench copy of the registers
     - ``fabric_defaults`` at reset, ``fabric_store`` on writes
     - the register checks themselves
   * - registers
     - ERROR responses
     - all
     - as above
     - as above
     - the register checks themselves
   * - registers
     - IDLE and BUSY transfers
     - all
     - as above
     - as above
     - the register checks themselves
   * - registers
     - configuration in use
     - all
     - at least eight contexts
     - checked after the creates
     - ``registers: configuration in use: N contexts in the pool, 8 needed``
   * - registers
     - slot count stopped by TICK_DIV / CTRL
     - all
     - a new context with an armed timer
     - ``fresh_key``, armed state checked
     - ``registers: slot count stopped: no key with 1 free way in 1000 draws``, ``registers: slot count stopped: the SEND armed no timer``
   * - registers
     - counter reads with a slow core clock
     - all
     - traffic quiet
     - ``quiesce``
     - the counter checks themselves
   * - core_reset
     - in mid-traffic
     - all
     - traffic in flight
     - ``random_traffic``
     - unchanged
   * - core_reset
     - during a configuration handshake
     - all
     - ticks stopped, traffic drained
     - ``stop_ticks``, ``drain``
     - unchanged
   * - core_reset
     - during a counter read
     - all
     - ticks stopped, traffic drained
     - as above
     - unchanged
   * - core_reset
     - first cycle after the release
     - all
     - the core held in reset with an event waiting
     - set up in the phase
     - ``core reset: event offered from the release on was lost`` (kept)
   * - core_reset
     - handshakes drop with the pin
     - all
     - a new context with an armed timer, then a held result and expiry
     - ``fresh_key``, port states checked before the pin falls
     - ``core reset: handshakes drop with the pin: no key with 1 free way in 1000 draws``, ``core reset: ev_ready ... before the pin falls, all expected high`` (kept)
   * - core_reset
     - in test mode
     - all
     - traffic in flight
     - ``random_traffic``
     - unchanged
   * - fabric_reset
     - in mid-traffic
     - all
     - ticks stopped, traffic in flight
     - set up in the phase
     - ``fabric reset: TICK_DIV copy not back at its default`` (kept)
   * - fabric_reset
     - during a configuration handshake
     - all
     - a known configuration
     - ``configure``
     - the register checks themselves
   * - fabric_reset
     - during a counter read
     - all
     - traffic quiet
     - ``quiesce``
     - the counter checks themselves
   * - random
     - random
     - all
     - none beyond the pool, which the test fills itself
     - none
     - none
   * - scan_clocks
     - traffic with scan_en high
     - all
     - scan_en high with test_mode low, both output ports ready, timers far out, eight contexts for the runs on few contexts
     - set in the phase, ``create_contexts(300)`` checked
     - ``scan clocks: N contexts in the pool, 8 needed``, ``scan_clocks: a result or expiry differs from the model with scan_en high``
