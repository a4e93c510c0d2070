Owed-turn phase on 1.1 and 1.2
==============================

Design review R5-2 came from the review of release 1.1 and had never been seen at the ports.
Before the fix we wrote a testbench phase that shows it, ``owed_tag_check`` in
``+test=expiry_burst`` (``eco/1.2-tb.patch``), and ran the 1.2 testbench on both RTLs.

The phase arms the retransmit timer of one context of a tag group for the next slot. From the
arm on, LOOKUPs of 64 established keys of the same group, all in the three context banks that
the creates below leave alone, arrive at one per cycle, so none of them meets a same-context
hazard, a bucket hold or a bank conflict. Forty cycles before the step that leaves the node's
slot, five creates of the group in five other buckets and banks take its five tag credits.
Their writes stay in the buffer, because the LOOKUPs read the group in every cycle. The check
of the node is then in the offer register without a tag credit, and the LOOKUPs go on for 240
cycles after the step. The phase fails itself if the check issues before the step or if the
LOOKUPs take fewer than 90% of those cycles (237 of 240 on 1.2, 239 on 1.1).

The bound counts from the latest owed point that the ports allow, the 18th event accepted after
the step (at most three accepted events wait ahead of issue, so 15 have issued by then, and the
expiry port is never held). From there the interface (Forced turns) allows 28 cycles plus 6 for
each slot entry of a wheel, and the word is valid 7 cycles after the check issued. One slot step
fell in the window, two slot entries, so the bound is 28 + 12 + 7 = 47 cycles. The same bound
is now applied to every forced turn of every run.

Commit 62a596a holds the 1.2 testbench without the 1.2 RTL patch, so its 1.2 configuration
runs the new testbench on the 1.1 RTL. ``signoff run signoff/pdct_eco2.toml --only
lock,design,bench`` on that commit failed in expiry_burst alone, and the other 11 runs passed:

.. code-block:: text

   BENCH FAIL 29109.5 ns cycle 24753: forced turn: expiry of context 640 valid at cycle 24753, 231 cycles after its turn was owed at cycle 24522 (count left its slot at cycle 24502, 1 checks in the chain), bound 47
   BENCH FAIL 29155.4 ns cycle 24792: expiry burst: the owed check of context 640 came at cycle 24753, 232 cycles after its turn was owed at cycle 24521, bound 47: its tag group was read in every cycle and the pending writes did not drain
   FIGURE owed_check_cycles 232
   BENCH FAIL 2 errors in expiry_burst

The first line comes from the check of every forced turn and the second from the phase itself.
On 1.1 the check issued only after the LOOKUP stream had ended. The same command with the 1.2
RTL patch gave 12 of 12 runs passing, with the check's word 7 cycles after the owed point.

.. list-table:: The phase on both RTLs
   :header-rows: 1

   * - RTL
     - Expiry after the owed point (cycles)
     - Bound (cycles)
     - Result
   * - 1.1
     - 232
     - 47
     - fail
   * - 1.2
     - 7
     - 47
     - pass

The same commit's testbench holds the two other new checks. The last-tag-credit phase lets a
check wait beside a SEND that needs its group's last tag credit and meets one bank conflict, so
the SEND's result must follow the result before it by exactly two cycles. The linking rate while
slots pass fast is held to the stated link steps and to a tighter floor (see *Release 1.2
ECO*). Neither bites on 1.1, since 1.1 keeps the last tag credit for a waiting SEND and its link
rate is that of 1.2 (314 M/s). The line rates of the four line-rate runs are the same on both
RTLs: 767 M/s (workload), 717 (create burst), 753 (expiry burst) and 794 (races, expiry port
held).
