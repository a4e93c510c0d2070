First synthesis and the hazard window depth
============================================

The first synthesis of the full design (commit f057d0a, slow corner, RVT and LVT cells of the
approved list, registers kept by name) counted 21,094 standard cells and 19 macros with the
planned window of 16 entries. The specification plans about 50,000 cells, and the window depth
may be set from 8 to 24 to come nearest that count.

.. list-table:: Standard cells by window depth (synth-1 to synth-3)
   :header-rows: 1

   * - ``HAZARD_DEPTH``
     - Standard cells
   * - 8
     - 20,543
   * - 16
     - 21,358
   * - 24
     - 22,522

One window entry costs about 100 to 145 cells, not the 65 of the plan's estimate, but even the
largest window leaves the block at less than half of the planned count. We set the depth to 24,
the size nearest the plan, and neither padded nor cut any function. The block is smaller than
planned because the plan's estimate of 50,000 cells at about 0.13 um2 each was made before any
unit existed. As built, the window holds at most eight operations at a time, so with 24 entries
its upper sixteen are spare capacity that the issue rules never reach.

.. list-table:: Cells per unit at depth 24 (synth-3, commit a25f6aa)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_pipe``
     - 12,581
     - 1,959.1
   * - ``u_wheel``
     - 4,683
     - 735.6
   * - ``u_counters``
     - 1,833
     - 229.1
   * - top level
     - 1,595
     - 125.3
   * - ``u_cdc_core``
     - 507
     - 79.9
   * - ``u_ahb``
     - 379
     - 61.4
   * - ``u_cdc_fabric``
     - 216
     - 39.4
   * - ``u_timebase``
     - 182
     - 25.0
   * - ``u_reset_sync``
     - 4
     - 0.8
   * - Standard cells
     - 21,980
     - 3,255.6
   * - Macros
     - 19
     - 20,943.0

Every instance was on the approved list and no SLVT cell was used. The synthesis estimate met
the core clock with +6 ps to spare on the worst path (the PSN window update into the result
register). The netlist was proved equal to the RTL.
