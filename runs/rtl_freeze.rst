RTL freeze
==========

The RTL is frozen at commit 0c03566. From here on an RTL change needs a reason from a report,
a review or a failing test, and is recorded here.

What led to the freeze
----------------------

The first pass (``first_pass.rst``) left three testbench runs failing on the RTL. The causes
and fixes were these.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Cause
     - Fix
   * - create_burst, 667 M/s
     - Each create reads its tag group at issue and later drains its write through the same
       single-port macros. Runs of creates in one group used up the write buffer's credits, and
       tag-credit stalls took 17% of the cycles at three entries.
     - Five entries per group. The run now carries 717 M/s.
   * - reaper
     - Internal operations got only cycles with no event at all, the reaper checked at most one
       context every second cycle, and its order put the four ways of one bucket in a row, so
       each check waited for the last one's write-back.
     - Internal operations issue in every cycle the event does not take, including its stalls,
       and the reaper steps on each take in an order that changes bucket and bank every check.
       The expiry queue grew to eight entries so that these checks can issue back to back.
   * - core_reset, latency 13
     - A close-wait check of the same bucket issued one cycle before the event reached issue,
       and the event waited for its write-back. This is a contention the specification allows.
     - The specification states the rule, and the testbench exempts those events.

Figures at the freeze
---------------------

Synthesis of 0c03566 (synth-4) counted 26,606 standard cells (3,747.7 um2) and 19 macros
(20,943.0 um2), with every instance on the approved list and no SLVT cell.

.. list-table:: Cells per unit (synth-4)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_pipe``
     - 16,123
   * - ``u_wheel``
     - 5,343
   * - top level
     - 2,059
   * - ``u_counters``
     - 1,785
   * - ``u_cdc_core``
     - 516
   * - ``u_ahb``
     - 378
   * - ``u_cdc_fabric``
     - 206
   * - ``u_timebase``
     - 187
   * - ``u_reset_sync``
     - 9

At 53% starting utilization of cells and macros the core is 152.658 x 305.370 um and the die,
with a margin of 2.16 um, 156.978 x 309.690 um (48,615 um2). The outline is committed in the
flow settings and changes no more.

The testbench on the frozen RTL passed all twelve runs: the workload at 766 M/s, the create
burst at 717 M/s and the expiry burst at 751 M/s, against the port's 676 Mpps.

Changes after the freeze
------------------------

Each change below has a failing run or a review finding as its reason, and sends the design
back through synthesis and layout with the outline unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Unit
     - Change
     - Reason
   * - ``pdct_pipe``
     - A forced turn holds no event when its check waited on the hazard window in the cycle
       before or meets a bank conflict. While the check waits on the window, events of its
       bucket wait until it has issued and events of its tag group give way to pending tag
       writes.
     - ``+test=expiry_burst`` from random start 3: 13 cycles of latency behind a forced check
       that waited on the window (``latency_trace.rst``). Design review findings R4-3 (a
       forced check starved by tag reads of its group) and R4-4 (a forced turn repeated
       on bank conflicts).
   * - ``pdct_wheel_slots``
     - A walker holds the link queue only while it is idle and would enter.
     - ``+test=random +seed=217`` from random start 17: both walkers behind for 440 cycles held
       every link, and an event waited 425 cycles (``latency_trace.rst``). Design review
       finding R3-2.
   * - ``pdct``, ``pdct_reset_sync``
     - ``ev_ready``, ``res_valid`` and ``exp_valid`` are gated by the last flop of the core
       reset synchronizer, which the pin clears at once. The gate takes that flop rather
       than the reset tree behind the test-mode bypass, which in shift mode put 6,000 loads
       in front of the ports and missed their budget by 1.76 ns.
     - Design review finding R3-5: a handshake could complete on the edge that resets the
       core, against the rule that no port takes a transfer while the logic behind it is in
       reset.
   * - ``pdct_wheel_slots``
     - A wheel that holds a node when the slot count leaves its slot stays behind until it
       holds no node at all.
     - Model run ``pipeline_backlog``: the backlog flag dropped once the walker entered the
       current slot, so a pop check left in the offer register was never forced. In a
       directed simulation with LOOKUPs of its tag group streaming in, the expiry came 41
       slots late; with the change it comes after its forced turn, 13 slots late at a slot
       of 12 cycles.
