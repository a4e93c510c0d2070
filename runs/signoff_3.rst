Recorded run with the sharpened testbench
=========================================

Run signoff-3 repeated the whole sign-off on the same layout as signoff-2 (commit e5fc7fd, RTL
frozen at 0c03566) with the testbench of commit 5c22d77, and wrote its figures to
``signoff.csv``. The layout figures are those of signoff-2.

The testbench now exempts from the 11-cycle bound only events whose own bucket had a timer
check or reap in flight, accepts both outcomes of a counter read cut by a core reset (ERROR,
or OKAY with the value checked), and tests the test-mode reset bypass and counter reads at a
slow core clock. Coverage rose to 99.63% of lines and 96.76% of branches, and the mutants
caught over all modules from 24 to 25 of 30.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Report
     - Diagnosis
   * - gatesim (open)
     - expiry_burst failed on both netlists from the third random start and from all ones:
       latency 13 for one event while 549 timers fell due in one slot
     - A random start also reseeds the testbench's stimulus, and the RTL fails alike when
       its run gets the same seed, so the netlists are not at fault. The event was a SEND to
       a context with no timer armed, in a bucket with no timer linked, during a phase of
       creates and pop checks. Not traced yet. It may be a contention that the testbench
       cannot see, such as a tag write drain, or a fault.
   * - mutants (open)
     - 25 of 30 caught over all modules, 17 of 20 in control logic
     - Of the five survivors, #27 (the skid buffer's second-entry load) is hidden by the
       skid's clock gate whenever ``scan_en`` is low, so no functional test can reach it, and
       its proof stopped at the frame limit. #20 inverts a digest bit that feeds both sides of
       its compare. #3, #29 and #32 need deeper tests of the wheel's init, the pop queue and
       a window filled past eight entries.
   * - record
     - figures written
     - The pending row for it was removed.

Every other check passed, as in signoff-2.
