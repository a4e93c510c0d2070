Forced-turn credit phase on 1.0 and 1.1
=======================================

Design review R4-7 came from the pipeline model and had never been seen at the ports. Before
the fix we wrote a testbench phase that shows it, ``link_loss_check`` in ``+test=expiry_burst``,
and ran the 1.1 testbench (``eco/1.1-tb.patch``) on both RTLs.

The phase closes 120 contexts of the other tag group, spread over the seven other banks, so
their close-wait nodes are linked. Context 372 is armed for the next slot, and LOOKUPs of its
tag group in other banks fill every cycle of that slot, so its check can only issue on a forced
turn. From about 64 cycles before the step that leaves the check's slot, the stimulus sends
SENDs with ``arm_rto`` to the closed contexts, each a three-cycle read-modify-write of the link
row, so the link queue fills, and between them LOOKUPs of new keys in the check's bucket. The
phase fails itself if the queue is not full (more than one SEND per two cycles after the step),
or if the check issues before the step.

The bound counts from the step's tick pulse: the cycles until the 18th acceptance after the
pulse (at most three accepted events wait ahead of issue, so 15 have issued by then), 4 for a
link credit to come back, 20 for a due check to issue and 7 to the expiry word. The terms are
those of the interface, section Forced turns.

.. code-block:: text

   1.0 RTL, +test=expiry_burst
   [23367] full link queue: check of context 372, 79 SENDs with arm_rto in 240 cycles after the step, expiry 148 cycles after the step that left its slot (bound 54)
   BENCH FAIL 27479.6 ns cycle 23367: expiry burst: the check of context 372 with the link queue full came 148 cycles after the step that left its slot, at cycle 23222, bound 54
   FIGURE link_loss_check_cycles 148
   BENCH FAIL 1 errors in expiry_burst

.. list-table:: The phase on both RTLs
   :header-rows: 1

   * - RTL
     - Expiry after the step (cycles)
     - Bound (cycles)
     - Result
   * - 1.0
     - 148, at cycle 23222
     - 54
     - fail
   * - 1.1
     - 40
     - 54
     - pass

A waveform of the 1.0 run, in a scratch build, showed the mechanism the model had found. About
every third cycle a link credit came back, the turn came due while the check waited on the
hazard window, and a SEND of another bucket took the credit in the same cycle. The turn then
lapsed, a LOOKUP of the check's bucket (93) issued, and the check was behind the window again.
It issued only at cycle 23215, after the SEND stream ended, so on 1.0 the delay is as long as
the stream lasts. Every other run of the 1.1 testbench passes on the 1.0 RTL.
